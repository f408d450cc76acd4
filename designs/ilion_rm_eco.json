{
  "top": "ilion_rm",
  "files": [
    "build/eco/src/rtl/common/ilion_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sync_bit.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/engine/*.sv",
    "build/eco/src/rtl/top/*.sv"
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
    "files": ["build/eco/src/tb/ilion_model_pkg.sv", "build/eco/src/tb/ilion_rm_model_pkg.sv", "build/eco/src/tb/ilion_rm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +conflict_rule=eco",
      "+test=registers +conflict_rule=eco",
      "+test=router +conflict_rule=eco",
      "+test=dispatch_sorter +conflict_rule=eco",
      "+test=gating +conflict_rule=eco",
      "+test=orbit +conflict_rule=eco",
      "+test=bcr +conflict_rule=eco",
      "+test=resets +conflict_rule=eco",
      "+test=handshake +conflict_rule=eco",
      "+test=idle +conflict_rule=eco",
      "+test=restart +conflict_rule=eco",
      "+test=reload +conflict_rule=eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/ilion_model_pkg.sv",
  "macros": ["fakeram7_256x32", "sector_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/ilion_rm/config.mk", "sdc": ["constraints/ilion_rm_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
