# Ratline-MIMO lane partition: the specification's limits.
kind = "block"
kit = "asap7"
# Planned size corrected to the first synthesis count at K = 8 (about
# 73,000 logic cells), and doubled as a ceiling
cells = 146000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM is taken at 3 mW for the drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.925
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Sizing parameter K, survivors per layer
[[goal]]
figure = "bench_k"
min = 8
max = 14

# Lane latency, input to LLR, worst over every run: at most 8K + 40 cycles
[[goal]]
figure = "lane_latency_over_search"
value = "bench_max_lane_latency - 8 * bench_k"
max = 40

# Outline at the RTL freeze: 17,275 um2 of cells, taps and macros at 48%
# utilisation, plus or minus two points, with 1.08 um of margin a side
[[goal]]
figure = "die_area_um2"
min = 35300
max = 38400
