# lane: files, modes and layout settings

[files]
synth = "build/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/lane/base/6_final.odb"
gds = "build/lane/results/asap7/lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches eight chains after global placement"

# Partition budgets: the outside gets 60% of the core period at every pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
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
