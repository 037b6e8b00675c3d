{
  "top": "trg_matcher",
  "files": [
    "rtl/trg_matcher.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_part_cfg.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_intake.sv",
    "rtl/trg_expander.sv",
    "rtl/trg_sram_1p_256x64.sv",
    "rtl/trg_hit_window.sv",
    "rtl/trg_face_rotator.sv",
    "rtl/trg_crossing.sv",
    "rtl/trg_lane.sv",
    "rtl/trg_scorer.sv",
    "rtl/trg_sram_2p_256x32.sv",
    "rtl/trg_emitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trg_matcher_tb",
    "files": [
      "tb/trg_matcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trg_matcher"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=same_channel",
      "+test=one_tick +then=geometry",
      "+test=order",
      "+test=table_writes",
      "+test=stamp_wrap +then=half_flags",
      "+test=backpressure",
      "+test=reset",
      "+test=registers",
      "+test=crossings",
      "+test=collection +then=pair_edges",
      "+test=tick_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/matcher.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_matcher/config.mk",
    "sdc": [
      "constraints/trg_matcher_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_tick",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
