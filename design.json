{
  "top": "harmonium",
  "files": [
    "rtl/sram_512x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/sync_4ff.v",
    "rtl/reset_sync.v",
    "rtl/pix_fifo.v",
    "rtl/stream_parser.v",
    "rtl/l_table.v",
    "rtl/channel_unit.v",
    "rtl/filter_bank.v",
    "rtl/feature_store.v",
    "rtl/tree_engine.v",
    "rtl/det_queue.v",
    "rtl/harmonium.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_pix", "period_ns": 13.468, "target_ns": 13.468}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_pix_n", "active": "low", "sync": false}],
  "bench": {
    "top": "harmonium_tb",
    "files": ["tb/harmonium_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/harmonium_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/harmonium_func.sdc"]},
  "goal": {"figure": "bench_tree_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
