{
  "top": "acq_lane",
  "files": [
    "rtl/common/sram_512x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_rotator.sv",
    "rtl/lane/lane_refgen.sv",
    "rtl/lane/lane_datapath.sv",
    "rtl/lane/lane_corr.sv",
    "rtl/lane/lane_peak.sv",
    "rtl/lane/lane_fwht.sv",
    "rtl/lane/lane_est.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/lane_ctx.sv",
    "rtl/lane/lane_report.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/acq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_lane_tb",
    "files": [
      "tb/acq_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_windows.hex",
      "tests/cases/lane_expect.hex",
      "tests/cases/lane_maps.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=acquire",
      "+test=polarity",
      "+test=scores",
      "+test=control",
      "+test=reset",
      "+test=modcod"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lane_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_lane/settings.tcl",
    "sdc": [
      "constraints/acq_lane.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_work",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
