{
  "top": "prs_beam",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sram_2p_256x32.sv",
    "rtl/prs_sram_2p_256x16.sv",
    "rtl/beam_ingress.sv",
    "rtl/beam_power.sv",
    "rtl/beam_average.sv",
    "rtl/beam_decision.sv",
    "rtl/beam_carrier_acc.sv",
    "rtl/beam_weight.sv",
    "rtl/beam_scaler.sv",
    "rtl/beam_config.sv",
    "rtl/beam_events.sv",
    "rtl/beam_bist_collar.sv",
    "rtl/prs_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prs_top_tb",
    "files": [
      "rtl/prs_sram_1p_256x64.sv",
      "rtl/top_reset.sv",
      "rtl/top_apb.sv",
      "rtl/top_cfg.sv",
      "rtl/top_plan.sv",
      "rtl/top_event_log.sv",
      "rtl/top_telemetry.sv",
      "rtl/top_mbist.sv",
      "rtl/top_tap.sv",
      "rtl/prs_top.sv",
      "tb/prs_top_tb.sv"
    ],
    "instance": "dut.u_beam0",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=carriers",
      "+test=order",
      "+test=reports",
      "+test=enable",
      "+test=events",
      "+test=reset_clk",
      "+test=reset_other",
      "+test=collide",
      "+test=bist",
      "+test=reset_access",
      "+test=bist_poll"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prs_beam/config.mk",
    "sdc": [
      "flow/prs_beam/prs_beam.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}