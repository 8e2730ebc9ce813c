rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/models/fakeram7_2048x39.sv
rtl/sram_2048x39.sv
rtl/dec_fft_twiddle.sv
rtl/dec_fft_butterfly.sv
rtl/dec_fft.sv
tests/unit/dec_fft/dec_fft_tb.sv
