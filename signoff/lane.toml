include = ["signoff/lane.limits.toml", "signoff/parts/lane_function.toml", "signoff/parts/lane_layout.toml"]
design = "designs/lane.json"

# Activity for power: the sustained workload
[power]
workload = "test=latency,cases=workload,lane=0"
