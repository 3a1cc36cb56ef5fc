include = ["signoff/ratline.limits.toml", "signoff/parts/ratline_function.toml"]
design = "design.json"
name = "ratline_b0-$round"

# The top reads the partitions flat, the layout checks most of all
patience = 3

# The control clock rises on every second core edge
related_clocks = [["clk", "clk_ctrl"]]

# A0's signed-off results (the start database and the frozen netlist), the
# B0 round under judgement, and the partitions' B0 rounds, whose views are
# written to build/PARTITION/abstract_b0 and whose own B0 runs the levels
# check reads: signoff run signoff/ratline_b0.toml -D round=b0_2 -D lane_round=b0_3
[vars]
a0 = "build/ratline/results/asap7/ratline/base"
results = "build/ratline/results/asap7/ratline"
round = "b0_1"
lane_round = "b0_1"
frontend_round = "b0_1"
lane_views = "build/lane/abstract_b0"
frontend_views = "build/frontend/abstract_b0"

[files]
synth = "$a0/1_2_yosys.v"
odb = "$results/$round/6_final.odb"
gds = "$results/$round/6_final.gds"

# Every round is compared with A0's routed database. Logic, pins, outline
# and the clock tree stay as A0 left them; sizes, buffers and pin swaps may
# change. A round that resizes a clock buffer lists it under except, with
# the reason. The partitions are not kept in place here, because placement
# would hold every start cell and a round moves the cells that it sizes.
[frozen]
start = "$a0/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Partitions, from the abstracts of their B0 databases
[[macro]]
name = "lane"
lef = "$lane_views/lane.lef"
gds = "build/lane/results/asap7/lane/$lane_round/6_final.gds"
lib = { slow = "$lane_views/lane_slow.lib", typical = "$lane_views/lane_typical.lib", fast = "$lane_views/lane_fast.lib" }
report = "build/signoff/lane_b0-$lane_round/report.json"

[[macro]]
name = "frontend"
lef = "$frontend_views/frontend.lef"
gds = "build/frontend/results/asap7/frontend/$frontend_round/6_final.gds"
lib = { slow = "$frontend_views/frontend_slow.lib", typical = "$frontend_views/frontend_typical.lib", fast = "$frontend_views/frontend_fast.lib" }
report = "build/signoff/frontend_b0-$frontend_round/report.json"

# Kit SRAMs inside the partitions, simulated by the project's model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The lockup latches around the control flops of chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_7", "scan_lockup_7_ctrl"]
reason = "hold the scan data through the shared clock edge where chain 7 passes from the core flops to the control flops and back"

[[mode]]
name = "func"
sdc = ["constraints/ratline_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratline_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches eight chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside pins, each into its own three-flop synchroniser in the spine"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while shifting, and the synchroniser flops stay out of the chains"

# Every top pin is driven by a BUFx4 and carries 10 fF, as in the SDC
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite bits that the registers do not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "addresses are word addresses, so bits 1 and 0 are ignored, and no register has a bit above 11, so those data bits and their byte enables are never written"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), so bit 0 of each is always 0"

# B0 core and control clocks
[[goal]]
figure = "period_ns"
max = 0.889

[[goal]]
figure = "period_clk_ctrl_ns"
max = 1.778

# Cells that the round changed against A0, recorded for the ECO budget
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# Activity for power: the sustained workload at the B0 period
[power]
workload = "test=workload,cases=workload +period_ns=0.889"
