{
  "top": "suhail_tr",
  "files": [
    "rtl/suhail_tr_pkg.sv",
    "rtl/lane_coeff_pkg.sv",
    "rtl/dsk_ram.sv",
    "rtl/lane_config.sv",
    "rtl/lane_deskew_write.sv",
    "rtl/lane_farrow.sv",
    "rtl/lane_phase.sv",
    "rtl/lane_rail.sv",
    "rtl/lane_read.sv",
    "rtl/lane_ted.sv",
    "rtl/suhail_tr.sv",
    "rtl/tr_clock_gate.sv",
    "rtl/tr_clock_mux.sv",
    "rtl/tr_deskew_read.sv",
    "rtl/tr_input_bank.sv",
    "rtl/tr_kalman.sv",
    "rtl/tr_lane.sv",
    "rtl/tr_output_bank.sv",
    "rtl/tr_parser.sv",
    "rtl/tr_rate_control.sv",
    "rtl/tr_reduce.sv",
    "rtl/tr_registers.sv",
    "rtl/tr_reply_queue.sv",
    "rtl/tr_reset_sync.sv",
    "rtl/tr_restart.sv",
    "rtl/tr_sync.sv"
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
      "tb/tr_signal_pkg.sv",
      "tb/suhail_tr_tb.sv"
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
  "model": "model/loop_model.py",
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
