include = ["signoff/frontend.limits.toml", "signoff/parts/frontend_function.toml", "signoff/parts/frontend_layout.toml"]
design = "designs/frontend.json"

# Activity for power: the sustained workload
[power]
workload = "test=workload,cases=workload"
