{
  "top": "bss_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_2048x39.sv",
    "rtl/chan_capture.sv",
    "rtl/chan_pfb.sv",
    "rtl/chan_butterfly.sv",
    "rtl/chan_twiddle_eighth.sv",
    "rtl/chan_twiddle.sv",
    "rtl/chan_fft.sv",
    "rtl/chan_output.sv",
    "rtl/chan_top.sv",
    "rtl/corr_cos_table.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_detector.sv",
    "rtl/corr_event_fifo.sv",
    "rtl/corr_core.sv",
    "rtl/corr_top.sv",
    "rtl/dec_multiply.sv",
    "rtl/dec_fft_twiddle.sv",
    "rtl/dec_fft_butterfly.sv",
    "rtl/dec_fft.sv",
    "rtl/dec_source.sv",
    "rtl/dec_farrow.sv",
    "rtl/dec_spectrum.sv",
    "rtl/dec_top.sv",
    "rtl/host_apb.sv",
    "rtl/revision_id.sv",
    "rtl/host_regs.sv",
    "rtl/host_evtq.sv",
    "rtl/host_top.sv",
    "rtl/bss_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bss_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/capture_driver.sv",
      "tb/channel_checker.sv",
      "tb/event_checker.sv",
      "tb/bss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=collide",
      "+test=overrun",
      "+test=binswap",
      "+test=scan",
      "+test=evtq"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bss_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bss_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ATSC A/321, System Discovery and Signaling"
    ]
  }
}
