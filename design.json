{
  "top": "baldachin_sfb",
  "files": [
    "rtl/sfb_pkg.sv",
    "rtl/sfb_sync.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_clock_gate.sv",
    "rtl/sfb_clock_mux.sv",
    "rtl/sfb_mbist_collar.sv",
    "rtl/sfb_sram_2p.sv",
    "rtl/sfb_sram_1p.sv",
    "rtl/sfb_mbist.sv",
    "rtl/sfb_regport.sv",
    "rtl/sfb_hb_engine.sv",
    "rtl/sfb_combiner.sv",
    "rtl/sfb_level_queue.sv",
    "rtl/sfb_sequencer.sv",
    "rtl/sfb_ingress.sv",
    "rtl/baldachin_sfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfb_tb",
    "files": [
      "tb/sfb_tb_pkg.sv",
      "tb/sfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_8x1.hex",
      "tests/cases/model_mixed.hex",
      "tests/cases/model_wide8.hex",
      "tests/cases/model_swap.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed,stop_swap",
      "+test=wide8,wide_credit",
      "+test=reconfig,reenable",
      "+test=core_reset,reg_core_reset",
      "+test=cfg_reset,reg_drop",
      "+test=quiet,lag_limit",
      "+test=mbist",
      "+test=credit",
      "+test=review",
      "+test=model",
      "+test=clip"
    ]
  },
  "spec": "doc/architecture.rst",
  "model": "model/sfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}