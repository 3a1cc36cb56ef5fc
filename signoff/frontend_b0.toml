include = ["signoff/frontend.limits.toml", "signoff/parts/frontend_function.toml"]
design = "designs/frontend.json"
name = "frontend_b0-$round"

# A0's signed-off results (the ECO's routed database, run frontend_eco5,
# and the flow's synthesised netlist), and the B0 round under judgement,
# written as the flow variant of that name next to them:
# signoff run signoff/frontend_b0.toml -D round=b0_2
[vars]
a0 = "build/frontend/results/asap7/frontend/eco"
results = "build/frontend/results/asap7/frontend"
round = "b0_1"

[files]
synth = "$results/base/1_2_yosys.v"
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
# Round b0_d resizes one delay buffer of the clock tree, at its place and
# with its sinks, for the static drop on VSS at B0 (7.14 mV against 7.0 mV
# on round b0_c at the end of its row beside an SRAM)
except = ["delaybuf_42_clk"]
reason = "round b0_d resizes the clock delay buffer delaybuf_42_clk from BUFx12 to BUFx6f at its place, which lowers its internal power at the end of a VSS rail without a near strap; the tree's cells, places and sinks are otherwise as A0's"

[[mode]]
name = "func"
sdc = ["constraints/frontend_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frontend_shift.sdc"]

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

# The input word's top 32 bits carry nothing
[[allow]]
what = "unread_input"
names = ["in_data[96]", "in_data[97]", "in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "the interface specification ignores s_axis_tdata bits 127 to 96, and the front end takes the word whole"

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
workload = "test=workload,cases=workload +period_ns=0.889"
