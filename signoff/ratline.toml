include = ["signoff/ratline.limits.toml", "signoff/parts/ratline_function.toml", "signoff/parts/ratline_layout.toml"]
design = "design.json"

# The top reads the partitions flat, the layout checks most of all
patience = 3

# Activity for power: the sustained workload
[power]
workload = "test=workload,cases=workload"
