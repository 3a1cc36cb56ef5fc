include = ["signoff/lane.limits.toml", "signoff/parts/lane_function.toml"]
design = "designs/lane.json"
name = "lane_b0-$round"

# A0's signed-off results (the start database and the frozen netlist), and
# the B0 round under judgement, written as the flow variant of that name
# next to them: signoff run signoff/lane_b0.toml -D round=b0_2
[vars]
a0 = "build/lane/results/asap7/lane/base"
results = "build/lane/results/asap7/lane"
round = "b0_1"

[files]
synth = "$a0/1_2_yosys.v"
odb = "$results/$round/6_final.odb"
gds = "$results/$round/6_final.gds"

# Every round is compared with A0's routed database. Logic, pins, outline
# and the clock tree stay as A0 left them; sizes, buffers and pin swaps may
# change. A round that resizes a clock buffer lists it under except, with
# the reason. The SRAMs are not kept in place here, because placement
# would hold every start cell and a round moves the cells that it sizes.
[frozen]
start = "$a0/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/lane_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches eight chains after global placement"

# Partition budgets: the outside gets 60% of the period at every pin
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx8_ASAP7_75t_L"
load_ff = 3

# Every pin at 3 ns in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx8_ASAP7_75t_L"
load_ff = 3

# B0 core clock
[[goal]]
figure = "period_ns"
max = 0.889

# Cells that the round changed against A0, recorded for the ECO budget
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# Activity for power: the sustained workload at the B0 period
[power]
workload = "test=latency,cases=workload,lane=0 +period_ns=0.889"
