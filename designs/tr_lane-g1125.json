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
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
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
      "+test=workload +period_ns=0.888889",
      "+test=config +period_ns=0.888889",
      "+test=index +period_ns=0.888889",
      "+test=slips +period_ns=0.888889",
      "+test=ppm_pos +period_ns=0.888889",
      "+test=ppm_neg +period_ns=0.888889",
      "+test=skew +period_ns=0.888889",
      "+test=lane_reset +period_ns=0.888889",
      "+test=disable +period_ns=0.888889",
      "+test=rate_switch +period_ns=0.888889",
      "+test=test_mode +period_ns=0.888889",
      "+test=random +seed=1 +period_ns=0.888889"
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
