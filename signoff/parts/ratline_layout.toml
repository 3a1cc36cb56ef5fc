# ratline: files, modes and layout settings

# The control clock rises on every second core edge
related_clocks = [["clk", "clk_ctrl"]]

[files]
synth = "build/ratline/results/asap7/ratline/base/1_2_yosys.v"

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

# Hardened partitions; their views come from the partitions' own runs
[[macro]]
name = "frontend"

[[macro]]
name = "lane"

# Every top pin is driven by a BUFx4 and carries 10 fF, as in the SDC
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
