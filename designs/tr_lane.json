{
  "top": "tr_lane",
  "files": [
    "rtl/suhail_tr_pkg.sv",
    "rtl/lane_coeff_pkg.sv",
    "rtl/lane_phase.sv",
    "rtl/lane_rail.sv",
    "rtl/lane_farrow.sv",
    "rtl/lane_ted.sv",
    "rtl/lane_deskew_write.sv",
    "rtl/lane_config.sv",
    "rtl/lane_read.sv",
    "rtl/dsk_ram.sv",
    "rtl/tr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "suhail_tr_tb",
    "files": [
      "rtl/suhail_tr.sv",
      "rtl/tr_clock_gate.sv",
      "rtl/tr_clock_mux.sv",
      "rtl/tr_deskew_read.sv",
      "rtl/tr_input_bank.sv",
      "rtl/tr_kalman.sv",
      "rtl/tr_output_bank.sv",
      "rtl/tr_parser.sv",
      "rtl/tr_reduce.sv",
      "rtl/tr_registers.sv",
      "rtl/tr_reply_queue.sv",
      "rtl/tr_reset_sync.sv",
      "rtl/tr_restart.sv",
      "rtl/tr_sync.sv",
      "tb/tr_signal_pkg.sv",
      "tb/suhail_tr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=config",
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
  "model": "model/lane_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tr_lane.mk",
    "sdc": [
      "constraints/tr_lane/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
