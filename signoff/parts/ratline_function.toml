# ratline: bench, coverage and mutant settings

# Activity for power: the sustained workload
[power]
workload = "test=workload,cases=workload"

# Project's SRAM models: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
