{
  "top": "trg_top",
  "files": [
    "rtl/trg_top.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_apb_slave.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_cfg_bridge.sv",
    "rtl/trg_regs.sv",
    "rtl/trg_align_control.sv",
    "rtl/trg_aligner.sv",
    "rtl/trg_fifo.sv",
    "rtl/trg_skid.sv",
    "rtl/trg_sram_1p_256x48.sv",
    "rtl/trg_matcher.sv",
    "rtl/trg_part_cfg.sv",
    "rtl/trg_intake.sv",
    "rtl/trg_expander.sv",
    "rtl/trg_sram_1p_256x64.sv",
    "rtl/trg_hit_window.sv",
    "rtl/trg_face_rotator.sv",
    "rtl/trg_crossing.sv",
    "rtl/trg_lane.sv",
    "rtl/trg_scorer.sv",
    "rtl/trg_sram_2p_256x32.sv",
    "rtl/trg_emitter.sv",
    "rtl/trg_merger.sv",
    "rtl/trg_window.sv",
    "rtl/trg_records.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
    "top": "trg_top_tb",
    "files": [
      "tb/trg_top_stream.sv",
      "tb/trg_top_rec_monitor.sv",
      "tb/trg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trg_top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=latency",
      "+test=stream_enable",
      "+test=stalls",
      "+test=dump_after_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=window",
      "+test=crossings",
      "+test=rejoin"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "trg_matcher",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_top/config.mk",
    "sdc": [
      "constraints/trg_top_func.sdc"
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
