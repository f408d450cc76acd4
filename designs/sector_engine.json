{
  "top": "sector_engine",
  "files": [
    "rtl/common/ilion_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.04, "target_ns": 1.04}
  ],
  "reset": {"port": "rst_core", "active": "high", "sync": true},
  "bench": {
    "top": "sector_engine_tb",
    "files": ["tb/ilion_model_pkg.sv", "tb/sector_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=stale",
      "+test=crossings",
      "+test=bank_rate",
      "+test=scrub_race",
      "+test=queue_full",
      "+test=reset",
      "+test=config",
      "+test=mixed +seed=2",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ilion_model_pkg.sv",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/sector_engine/config.mk", "sdc": ["constraints/sector_engine_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
