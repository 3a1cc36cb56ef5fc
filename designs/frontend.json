{
  "top": "frontend",
  "files": [
    "rtl/common/ratline_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/frontend/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.925,
      "target_ns": 0.925
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ratline_tb",
    "files": [
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/ratline_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_frontend",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=stall +cases=back2back +stall=6000",
      "+test=cases +cases=back2back,mixed,errors +gaps=30 +drops=30 +seed=11",
      "+test=cases +cases=nss1,qpsk1,qpsk2,nss3,mixed",
      "+test=cases +cases=qam256,errors",
      "+test=registers +cases=qpsk2 +seed=3",
      "+test=reset_core +cases=mixed +restart=restart +seed=4",
      "+test=reset_ctrl +cases=nss3 +seed=5",
      "+test=reset_both +cases=qam256 +restart=restart +seed=6",
      "+test=reset_sweep +cases=nss1 +seed=7",
      "+test=cases +cases=ranks +gaps=10 +drops=20 +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ratline_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "sim/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "sim/fakeram_256x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frontend/config.mk",
    "sdc": [
      "constraints/frontend_func.sdc",
      "constraints/frontend_shift.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
