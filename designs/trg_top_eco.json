{
  "top": "trg_top",
  "files": [
    "build/eco/source/rtl/trg_top.sv",
    "build/eco/source/rtl/trg_reset_sync.sv",
    "build/eco/source/rtl/trg_apb_slave.sv",
    "build/eco/source/rtl/trg_sync.sv",
    "build/eco/source/rtl/trg_clock_gate.sv",
    "build/eco/source/rtl/trg_cfg_bridge.sv",
    "build/eco/source/rtl/trg_regs.sv",
    "build/eco/source/rtl/trg_align_control.sv",
    "build/eco/source/rtl/trg_aligner.sv",
    "build/eco/source/rtl/trg_fifo.sv",
    "build/eco/source/rtl/trg_skid.sv",
    "build/eco/source/rtl/trg_sram_1p_256x48.sv",
    "build/eco/source/rtl/trg_matcher.sv",
    "build/eco/source/rtl/trg_part_cfg.sv",
    "build/eco/source/rtl/trg_intake.sv",
    "build/eco/source/rtl/trg_expander.sv",
    "build/eco/source/rtl/trg_sram_1p_256x64.sv",
    "build/eco/source/rtl/trg_hit_window.sv",
    "build/eco/source/rtl/trg_face_rotator.sv",
    "build/eco/source/rtl/trg_crossing.sv",
    "build/eco/source/rtl/trg_lane.sv",
    "build/eco/source/rtl/trg_scorer.sv",
    "build/eco/source/rtl/trg_sram_2p_256x32.sv",
    "build/eco/source/rtl/trg_emitter.sv",
    "build/eco/source/rtl/trg_merger.sv",
    "build/eco/source/rtl/trg_window.sv",
    "build/eco/source/rtl/trg_records.sv"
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
      "build/eco/source/tb/trg_top_stream.sv",
      "build/eco/source/tb/trg_top_rec_monitor.sv",
      "build/eco/source/tb/trg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases/trg_top"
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
  "model": "build/eco/source/model/top.py",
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
