{
  "top": "harmonium",
  "files": [
    "rtl/channel_unit.v",
    "rtl/clock_gate.v",
    "rtl/cu_assembly.v",
    "rtl/cu_div_step.v",
    "rtl/cu_gradient.v",
    "rtl/cu_luv.v",
    "rtl/cu_sums.v",
    "rtl/cu_window.v",
    "rtl/det_queue.v",
    "rtl/fb_output.v",
    "rtl/fb_tree.v",
    "rtl/feature_store.v",
    "rtl/filter_bank.v",
    "rtl/fs_map.v",
    "rtl/l_table.v",
    "rtl/pix_fifo.v",
    "rtl/reset_sync.v",
    "rtl/sram_512x64.v",
    "rtl/stream_parser.v",
    "rtl/sync_2ff.v",
    "rtl/sync_4ff.v",
    "rtl/te_bank.v",
    "rtl/te_lane.v",
    "rtl/te_root.v",
    "rtl/tree_engine.v",
    "rtl/harmonium.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harmonium_tb",
    "files": [
      "tb/harmonium_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pyramid",
      "+test=pixel_rate",
      "+test=config",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=2",
      "+test=malformed",
      "+test=conflicts",
      "+test=queue_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/harmonium_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/harmonium_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tree_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
