{
  "top": "sequim_gc",
  "files": [
    "rtl/common/gc_pkg.sv",
    "rtl/common/gc_clock_gate.sv",
    "rtl/common/gc_relay.sv",
    "rtl/common/gc_reset_sync.sv",
    "rtl/common/gc_sram_2p_256x32.sv",
    "rtl/common/gc_sram_2p_512x32.sv",
    "rtl/lane/gc_lane.sv",
    "rtl/lane/gc_lane_compactor.sv",
    "rtl/lane/gc_lane_fifo.sv",
    "rtl/lane/gc_lane_fill.sv",
    "rtl/lane/gc_lane_fill_buffer.sv",
    "rtl/lane/gc_lane_lookup.sv",
    "rtl/lane/gc_lane_offset_bank.sv",
    "rtl/lane/gc_lane_pair_finder.sv",
    "rtl/lane/gc_lane_scanner.sv",
    "rtl/top/gc_cpl_path.sv",
    "rtl/top/gc_desc_merge.sv",
    "rtl/top/gc_event_counters.sv",
    "rtl/top/gc_load_router.sv",
    "rtl/top/gc_order_check.sv",
    "rtl/top/gc_packer.sv",
    "rtl/top/gc_regfile.sv",
    "rtl/top/gc_sb_tracker.sv",
    "rtl/top/gc_stage_capture.sv",
    "rtl/top/gc_swap_engine.sv",
    "rtl/top/gc_tag_pool.sv",
    "rtl/top/sequim_gc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.4,
      "target_ns": 17.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sequim_gc_tb",
    "files": [
      "model/gc_model_pkg.sv",
      "tb/gc_tb_pkg.sv",
      "tb/sequim_gc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=serial +seed=1",
      "+test=clustered +seed=1",
      "+test=reset_clk +seed=1",
      "+test=reset_cfg +seed=1",
      "+test=stalls +seed=1",
      "+test=boundaries +seed=1",
      "+test=errors +seed=1",
      "+test=range +seed=1",
      "+test=hazards +seed=1",
      "+test=registers +seed=1",
      "+test=completion +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "gc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/sequim_gc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retired_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
