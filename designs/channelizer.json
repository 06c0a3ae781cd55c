{
  "top": "channelizer",
  "files": [
    "rtl/channelizer_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bist_collar_1r1w.sv",
    "rtl/bist_collar_1rw.sv",
    "rtl/correlator.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_r22sdf.sv",
    "rtl/halfbin_rotator.sv",
    "rtl/polyphase_mac.sv",
    "rtl/polyphase_filter.sv",
    "rtl/sram_1r1w_32x46.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1rw_256x32.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/channelizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cca_tb",
    "files": [
      "rtl/bist_controller.sv",
      "rtl/bist_pipeline.sv",
      "rtl/chain_input_register.sv",
      "rtl/synchronizer.sv",
      "rtl/config_crossing.sv",
      "rtl/channel_state.sv",
      "rtl/detector_config.sv",
      "rtl/energy_detect.sv",
      "rtl/metric_align.sv",
      "rtl/pipelined_square.sv",
      "rtl/packet_detect.sv",
      "rtl/detector.sv",
      "rtl/event_crossing.sv",
      "rtl/input_aligner.sv",
      "rtl/register_file.sv",
      "rtl/report_register.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/status_crossing.sv",
      "rtl/cca_top.sv",
      "tb/cca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "precision": "+test=precision",
      "chain_start_apb_reset": "+test=aligner_ready,aligner_join,apb_reset_edges,pause_start"
    },
    "instance": "dut.u_channelizer0"
  },
  "spec": "doc/specification.rst",
  "model": "model/cca_model.py",
  "macros": [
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
