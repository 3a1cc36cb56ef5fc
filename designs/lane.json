{
  "top": "lane",
  "files": [
    "rtl/common/ratline_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.925, "target_ns": 0.925}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lane_tb",
    "files": ["tb/lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=latency +cases=workload +lane=0",
      "+test=latency +cases=qam256,mixed,qpsk2 +lane=1",
      "+test=latency +cases=nss1,qpsk1,nss3,back2back +lane=2",
      "+test=latency +cases=errors,restart,mixed +lane=3",
      "+test=random +cases=back2back,errors,mixed +lane=0 +gaps=30 +drops=40 +seed=1",
      "+test=random +cases=qpsk2,nss3,qam256 +lane=3 +gaps=20 +drops=60 +seed=2",
      "+test=reset +cases=mixed +lane=2 +seed=3",
      "+test=reset +cases=back2back +lane=1 +seed=4",
      "+test=latency +cases=ranks +lane=0",
      "+test=random +cases=ranks +lane=1 +gaps=10 +drops=30 +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ratline_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["sim/fakeram_256x128.v"]},
    {"name": "fakeram_256x64", "model": ["sim/fakeram_256x64.v"]}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": ["constraints/lane_func.sdc", "constraints/lane_shift.sdc"]
  },
  "goal": {"figure": "lane_latency_over_search", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
