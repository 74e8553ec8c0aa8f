{
  "top": "dacnis_acq",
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
    "rtl/lane/acq_lane.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/top/top_ingress.sv",
    "rtl/top/top_apb.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_rpt.sv",
    "rtl/top/top_sched.sv",
    "rtl/top/top_stats.sv",
    "rtl/top/top_log.sv",
    "rtl/top/dacnis_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "dacnis_acq_tb",
    "files": [
      "tb/dacnis_acq_tb_pkg.sv",
      "tb/dacnis_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_windows.hex",
      "tests/cases/top_registers.hex",
      "tests/cases/top_scheduler.hex",
      "tests/cases/top_statistics.hex",
      "tests/cases/top_lanes.hex",
      "tests/cases/top_core_reset.hex",
      "tests/cases/top_apb_reset.hex",
      "tests/cases/top_workload.hex",
      "tests/cases/top_sram_races.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=scheduler",
      "+test=statistics",
      "+test=lanes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=workload",
      "+test=sram_races"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/top_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "acq_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dacnis_acq/settings.tcl",
    "sdc": [
      "constraints/dacnis_acq.sdc"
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
