include = ["signoff/ratline.limits.toml", "signoff/parts/ratline_function.toml", "signoff/parts/ratline_layout.toml"]
design = "design.json"
