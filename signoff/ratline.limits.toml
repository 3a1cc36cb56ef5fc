# Ratline-MIMO top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.925

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.925
uncertainty_ns = [0.008, 0.025]

# Control clock, half rate and synchronous to the core clock
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.85
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Sample stream: the FFT and channel estimator abut
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# LLR stream: the demapper is across the spine
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# AXI4-Lite on the control clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Any other timed port in functional mode: half a period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every timed port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Throughput across the lanes: one vector every K cycles, sustained
[[goal]]
figure = "bench_k"
min = 8
max = 14

[[goal]]
figure = "vector_cycles_per_k"
value = "bench_vector_cycles / bench_k"
max = 1.0
