rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/sram_256x256.sv
rtl/sram_2048x39.sv
rtl/chan_capture.sv
rtl/chan_pfb.sv
rtl/chan_butterfly.sv
rtl/chan_twiddle_eighth.sv
rtl/chan_twiddle.sv
rtl/chan_fft.sv
rtl/chan_output.sv
rtl/chan_top.sv
rtl/corr_cos_table.sv
rtl/corr_lane.sv
rtl/corr_detector.sv
rtl/corr_event_fifo.sv
rtl/corr_core.sv
rtl/corr_top.sv
rtl/dec_multiply.sv
rtl/dec_fft_twiddle.sv
rtl/dec_fft_butterfly.sv
rtl/dec_fft.sv
rtl/dec_source.sv
rtl/dec_farrow.sv
rtl/dec_spectrum.sv
rtl/dec_top.sv
rtl/host_apb.sv
rtl/revision_id.sv
rtl/host_regs.sv
rtl/host_evtq.sv
rtl/host_top.sv
rtl/bss_top.sv
