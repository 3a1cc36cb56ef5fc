{
  "top": "ratline",
  "files": [
    "rtl/common/ratline_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/frontend/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.925, "target_ns": 0.925},
    {"port": "clk_ctrl", "period_ns": 1.85, "target_ns": 1.85}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctrl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ratline_tb",
    "files": ["tb/ratline_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=stall +cases=back2back +stall=6000",
      "+test=cases +cases=back2back,mixed,errors +gaps=30 +drops=30 +seed=11",
      "+test=cases +cases=nss1,qpsk1,qpsk2,nss3,mixed,strong,late",
      "+test=cases +cases=qam256,errors,ties,short,unsaturated",
      "+test=registers +cases=qpsk2 +seed=3",
      "+test=reset_core +cases=mixed +restart=restart +seed=4",
      "+test=reset_ctrl +cases=nss3 +seed=5",
      "+test=reset_both +cases=qam256 +restart=restart +seed=6",
      "+test=reset_sweep +cases=nss1 +seed=7",
      "+test=cases +cases=ranks,ranks_long +gaps=10 +drops=20 +seed=12",
      "+test=settings +cases=settings_wait,settings_fill"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ratline_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["sim/fakeram_256x128.v"]},
    {"name": "fakeram_256x64", "model": ["sim/fakeram_256x64.v"]},
    {"name": "frontend"},
    {"name": "lane"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ratline/config.mk",
    "sdc": ["constraints/ratline_func.sdc", "constraints/ratline_shift.sdc"]
  },
  "goal": {"figure": "vector_cycles_per_k", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
