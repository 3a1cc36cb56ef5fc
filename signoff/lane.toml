include = ["signoff/lane.limits.toml", "signoff/parts/lane_function.toml", "signoff/parts/lane_layout.toml"]
design = "designs/lane.json"
