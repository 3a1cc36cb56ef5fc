# frontend: files, modes and layout settings

# Routed outputs of make frontend-gds, or with -D variant=eco those of
# make frontend-eco, the hold ECO on the routed database
[vars]
variant = "base"

[files]
synth = "build/frontend/results/asap7/frontend/base/1_2_yosys.v"
odb = "build/frontend/results/asap7/frontend/$variant/6_final.odb"
gds = "build/frontend/results/asap7/frontend/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frontend_shift.sdc"]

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

# The input word's top 32 bits carry nothing
[[allow]]
what = "unread_input"
names = ["in_data[96]", "in_data[97]", "in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "the interface specification ignores s_axis_tdata bits 127 to 96, and the front end takes the word whole"
