{
  "top": "suhail_tr",
  "files": [
    "build/eco/src/rtl/suhail_tr_pkg.sv",
    "build/eco/src/rtl/lane_coeff_pkg.sv",
    "build/eco/src/rtl/dsk_ram.sv",
    "build/eco/src/rtl/lane_config.sv",
    "build/eco/src/rtl/lane_deskew_write.sv",
    "build/eco/src/rtl/lane_farrow.sv",
    "build/eco/src/rtl/lane_phase.sv",
    "build/eco/src/rtl/lane_rail.sv",
    "build/eco/src/rtl/lane_read.sv",
    "build/eco/src/rtl/lane_ted.sv",
    "build/eco/src/rtl/suhail_tr.sv",
    "build/eco/src/rtl/tr_clock_gate.sv",
    "build/eco/src/rtl/tr_clock_mux.sv",
    "build/eco/src/rtl/tr_deskew_read.sv",
    "build/eco/src/rtl/tr_input_bank.sv",
    "build/eco/src/rtl/tr_kalman.sv",
    "build/eco/src/rtl/tr_lane.sv",
    "build/eco/src/rtl/tr_output_bank.sv",
    "build/eco/src/rtl/tr_parser.sv",
    "build/eco/src/rtl/tr_rate_control.sv",
    "build/eco/src/rtl/tr_reduce.sv",
    "build/eco/src/rtl/tr_registers.sv",
    "build/eco/src/rtl/tr_reply_queue.sv",
    "build/eco/src/rtl/tr_reset_sync.sv",
    "build/eco/src/rtl/tr_restart.sv",
    "build/eco/src/rtl/tr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_b",
      "period_ns": 1.333333,
      "target_ns": 1.333333
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "suhail_tr_tb",
    "files": [
      "build/eco/src/tb/tr_signal_pkg.sv",
      "build/eco/src/tb/suhail_tr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config +then=lock_lost",
      "+test=ppm_pos +ppm=500",
      "+test=ppm_neg +ppm=-500",
      "+test=skew",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=disable",
      "+test=rate_switch +ppm=100",
      "+test=test_mode",
      "+test=random +seed=1",
      "+test=random +seed=2 +rate=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/loop_model.py",
  "macros": [
    "tr_lane",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/suhail_tr.mk",
    "sdc": [
      "constraints/suhail_tr/func_a.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
