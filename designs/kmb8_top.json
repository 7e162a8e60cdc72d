{
  "top": "kmb8_top",
  "files": [
    "rtl/kmb_sync.v",
    "rtl/kmb_reset_sync.v",
    "rtl/kmb_clock_gate.v",
    "rtl/kmb_bank_ram.v",
    "rtl/kmb_tile_buffer.v",
    "rtl/kmb_scatter.v",
    "rtl/kmb_query.v",
    "rtl/kmb_compactor.v",
    "rtl/kmb8_slice.v",
    "rtl/kmb_ingress.v",
    "rtl/kmb_config.v",
    "rtl/kmb_distributor.v",
    "rtl/kmb_events.v",
    "rtl/kmb8_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "clk_fe", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fe_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kmb_tb",
    "files": ["tb/kmb8_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/d8"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=stall",
      "+test=credits",
      "+test=backpressure",
      "+test=config",
      "+test=voxels",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kmb_model.py",
  "macros": ["kmb8_slice", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/kmb8_top_func.sdc"]},
  "goal": {"figure": "bench_sites_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
