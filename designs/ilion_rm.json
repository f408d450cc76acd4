{
  "top": "ilion_rm",
  "files": [
    "rtl/common/ilion_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.04, "target_ns": 1.04},
    {"port": "clk_ring", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ilion_rm_tb",
    "files": ["tb/ilion_model_pkg.sv", "tb/ilion_rm_model_pkg.sv", "tb/ilion_rm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=router",
      "+test=dispatch_sorter",
      "+test=gating",
      "+test=orbit",
      "+test=bcr",
      "+test=resets",
      "+test=handshake",
      "+test=idle",
      "+test=restart",
      "+test=reload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ilion_model_pkg.sv",
  "macros": ["fakeram7_256x32", "sector_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/ilion_rm/config.mk", "sdc": ["constraints/ilion_rm_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
