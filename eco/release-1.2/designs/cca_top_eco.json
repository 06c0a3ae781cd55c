{
  "top": "cca_top",
  "files": [
    "build/eco/rtl/channelizer_tables_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/bist_collar_1r1w.sv",
    "build/eco/rtl/bist_collar_1rw.sv",
    "build/eco/rtl/bist_controller.sv",
    "build/eco/rtl/bist_pipeline.sv",
    "build/eco/rtl/chain_input_register.sv",
    "build/eco/rtl/correlator.sv",
    "build/eco/rtl/fft_butterfly.sv",
    "build/eco/rtl/fft_twiddle.sv",
    "build/eco/rtl/fft_r22sdf.sv",
    "build/eco/rtl/halfbin_rotator.sv",
    "build/eco/rtl/polyphase_mac.sv",
    "build/eco/rtl/polyphase_filter.sv",
    "build/eco/rtl/sram_1r1w_32x46.sv",
    "build/eco/rtl/sram_1r1w_64x64.sv",
    "build/eco/rtl/sram_1rw_256x32.sv",
    "build/eco/rtl/sram_1rw_256x64.sv",
    "build/eco/rtl/channelizer.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/config_crossing.sv",
    "build/eco/rtl/channel_state.sv",
    "build/eco/rtl/detector_config.sv",
    "build/eco/rtl/energy_detect.sv",
    "build/eco/rtl/metric_align.sv",
    "build/eco/rtl/pipelined_square.sv",
    "build/eco/rtl/packet_detect.sv",
    "build/eco/rtl/detector.sv",
    "build/eco/rtl/event_crossing.sv",
    "build/eco/rtl/input_aligner.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/report_register.sv",
    "build/eco/rtl/reset_synchronizer.sv",
    "build/eco/rtl/status_crossing.sv",
    "build/eco/rtl/cca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cca_tb",
    "files": [
      "build/eco/tb/cca_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 3,
    "plusargs": {
      "workload": "+test=workload",
      "msps320": "+test=msps320",
      "powerup": "+test=powerup",
      "bist": "+test=bist",
      "bist_fault": "+test=bist_fault +sram_fault=u_channelizer2.u_lag. +fault_mask=002000",
      "bist_fault_all": "+test=bist_fault +sram_fault=u_macro +fault_mask=ffffff",
      "core_reset": "+test=core_reset",
      "apb_reset": "+test=apb_reset",
      "skew": "+test=skew",
      "fullscale": "+test=fullscale",
      "precision": "+test=precision"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/cca_model.py",
  "macros": [
    "channelizer",
    "detector",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Specification of APERTIF Polyphase Filter Bank in CLaSH (Wester, Sarakiotis, Kooistra, Kuper, 2012)"
    ]
  }
}
