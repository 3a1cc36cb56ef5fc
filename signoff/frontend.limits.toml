# Ratline-MIMO front end partition: the specification's limits.
kind = "block"
kit = "asap7"
# Planned size corrected to the first synthesis count (about 64,000
# logic cells), and doubled as a ceiling
cells = 128000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM is taken at 3 mW for the drop
[power]
macro_mw.fakeram_256x128 = 3.0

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

# Outline at the RTL freeze: 21,731 um2 of cells, taps and macros at 52%
# utilisation, plus or minus two points, 3:2, with 1.08 um of margin a side
[[goal]]
figure = "die_area_um2"
min = 41100
max = 44400
