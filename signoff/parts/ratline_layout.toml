# ratline: files, modes and layout settings

# The control clock rises on every second core edge
related_clocks = [["clk", "clk_ctrl"]]

# Routed outputs of make ratline-gds, or with -D variant=eco those of
# make ratline-eco, the ECO on the routed database
[vars]
variant = "base"

[files]
synth = "build/ratline/results/asap7/ratline/base/1_2_yosys.v"
odb = "build/ratline/results/asap7/ratline/$variant/6_final.odb"
gds = "build/ratline/results/asap7/ratline/$variant/6_final.gds"

# Partitions, from the abstracts of their routed databases (the front
# end's after its ECO)
[[macro]]
name = "lane"
lef = "build/lane/abstract/lane.lef"
gds = "build/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/lane/abstract/lane_slow.lib", typical = "build/lane/abstract/lane_typical.lib", fast = "build/lane/abstract/lane_fast.lib" }

[[macro]]
name = "frontend"
lef = "build/frontend/abstract/frontend.lef"
gds = "build/frontend/results/asap7/frontend/eco/6_final.gds"
lib = { slow = "build/frontend/abstract/frontend_slow.lib", typical = "build/frontend/abstract/frontend_typical.lib", fast = "build/frontend/abstract/frontend_fast.lib" }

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
sdc = ["constraints/ratline_func.sdc"]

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
