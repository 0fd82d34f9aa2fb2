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
    "top": "lane_tb",
    "files": [
      "tests/lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=index",
      "+test=slips",
      "+test=ppm_pos",
      "+test=ppm_neg",
      "+test=skew",
      "+test=lane_reset",
      "+test=disable",
      "+test=rate_switch",
      "+test=test_mode",
      "+test=random +seed=1"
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
