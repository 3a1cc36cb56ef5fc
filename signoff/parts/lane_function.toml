# lane: bench, coverage and mutant settings

# Project's SRAM models: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Flops merged or tied off by synthesis
# The flow's synthesis merges flops that load the same value and ties off
# flops that only ever load a 1, and sign-off's reader keeps them, so these
# RTL registers have no flop of their own in the netlist.
[[retimed]]
registers = [
  "a_s1_fields[116]", "a_s1_fields[117]", "a_s1_fields[119]", "bl_fronts[42]",
  "bl_fronts[85]", "bl_fronts[128]", "bl_fronts[171]", "bl_fronts[214]", "bl_fronts[257]",
  "root_head[38]", "root_head[43]", "root_head[44]", "root_head[45]", "root_head[46]",
  "root_head[47]", "root_head[48]", "root_head[49]", "root_head[50]", "root_head[51]",
  "root_head[52]", "root_head[53]", "root_head[54]", "root_head[55]", "root_head[56]",
  "root_head[57]", "root_head[58]", "root_head[59]", "root_head[60]", "root_head[61]",
  "root_head[62]", "u_builder_a.column3[0]", "u_builder_a.column3[17]", "u_builder_a.column3[34]",
  "u_builder_a.column3[51]", "u_builder_a.column3[68]", "u_builder_a.column3[85]",
  "u_builder_a.coupling3[0]", "u_builder_a.g_stage[0].fields_q[116]", "u_builder_a.g_stage[0].fields_q[117]",
  "u_builder_a.g_stage[0].fields_q[119]", "u_builder_a.g_stage[0].fronts_q[42]",
  "u_builder_a.g_stage[1].fields_q[116]", "u_builder_a.g_stage[1].fields_q[117]",
  "u_builder_a.g_stage[1].fields_q[119]", "u_builder_a.g_stage[1].fronts_q[42]",
  "u_builder_a.g_stage[2].fields_q[116]", "u_builder_a.g_stage[2].fields_q[117]",
  "u_builder_a.g_stage[2].fields_q[119]", "u_builder_a.g_stage[2].fronts_q[42]",
  "u_builder_a.g_stage[3].fields_q[116]", "u_builder_a.g_stage[3].fields_q[117]",
  "u_builder_a.g_stage[3].fields_q[119]", "u_builder_a.g_stage[3].fronts_q[42]",
  "u_builder_a.g_stage[4].fields_q[116]", "u_builder_a.g_stage[4].fields_q[117]",
  "u_builder_a.g_stage[4].fields_q[119]", "u_builder_a.g_stage[4].fronts_q[42]",
  "u_builder_a.g_stage[5].fields_q[116]", "u_builder_a.g_stage[5].fields_q[117]",
  "u_builder_a.g_stage[5].fields_q[119]", "u_builder_a.g_stage[5].fronts_q[42]",
  "u_builder_a.repair_h1_magnitude[0]", "u_builder_a.repair_negated_hold[0]",
  "u_builder_a.s2_odds[0]", "u_builder_a.s2_odds[1]", "u_builder_a.s2_odds[2]",
  "u_builder_a.s2_odds[19]", "u_builder_a.s2_odds[20]", "u_builder_a.s2_odds[38]",
  "u_builder_a.s2_odds[39]", "u_builder_a.s2_odds[40]", "u_builder_a.s2_odds[57]",
  "u_builder_a.s2_odds[58]", "u_builder_a.s2_odds[59]", "u_builder_a.s2_odds[76]",
  "u_builder_a.s2_odds[95]", "u_builder_a.s2_odds[114]", "u_builder_b.column3[0]",
  "u_builder_b.column3[17]", "u_builder_b.column3[34]", "u_builder_b.coupling3[0]",
  "u_builder_b.repair_h1_magnitude[0]", "u_builder_b.repair_negated_hold[0]",
  "u_builder_b.s2_odds[0]", "u_builder_b.s2_odds[1]", "u_builder_b.s2_odds[2]",
  "u_builder_b.s2_odds[19]", "u_builder_b.s2_odds[20]", "u_builder_b.s2_odds[38]",
  "u_builder_b.s2_odds[39]", "u_builder_b.s2_odds[40]", "u_builder_b.s2_odds[57]",
  "u_builder_b.s2_odds[58]", "u_builder_b.s2_odds[59]", "u_builder_b.s2_odds[76]",
  "u_builder_b.s2_odds[95]", "u_builder_b.s2_odds[114]", "u_engine_a.coupling[0]",
  "u_engine_a.fields[116]", "u_engine_a.fields[117]", "u_engine_a.fields[119]",
  "u_engine_a.fields[236]", "u_engine_a.fields[237]", "u_engine_a.fields[239]",
  "u_engine_a.fields[356]", "u_engine_a.fields[357]", "u_engine_a.fields[359]",
  "u_engine_a.fields[476]", "u_engine_a.fields[477]", "u_engine_a.fields[479]",
  "u_engine_a.fields[596]", "u_engine_a.fields[597]", "u_engine_a.fields[599]",
  "u_engine_a.fields[716]", "u_engine_a.fields[717]", "u_engine_a.fields[719]",
  "u_engine_a.fields[836]", "u_engine_a.fields[837]", "u_engine_a.fields[839]",
  "u_engine_a.fields[956]", "u_engine_a.fields[957]", "u_engine_a.fields[959]",
  "u_engine_a.odds[0]", "u_engine_a.odds[1]", "u_engine_a.odds[2]", "u_engine_a.odds[19]",
  "u_engine_a.odds[20]", "u_engine_a.odds[38]", "u_engine_a.odds[39]", "u_engine_a.odds[40]",
  "u_engine_a.odds[57]", "u_engine_a.odds[76]", "u_engine_a.odds[95]", "u_engine_a.odds_due",
  "u_engine_b.coupling[0]", "u_engine_b.odds[0]", "u_engine_b.odds[1]", "u_engine_b.odds[2]",
  "u_engine_b.odds[19]", "u_engine_b.odds[20]", "u_engine_b.odds[38]", "u_engine_b.odds[39]",
  "u_engine_b.odds[40]", "u_engine_b.odds[57]", "u_engine_b.odds[76]", "u_engine_b.odds[95]",
  "u_engine_b.odds_due", "u_setup.slice_odds[0]", "u_setup.slice_odds[1]",
  "u_setup.slice_odds[2]", "u_setup.slice_odds[19]", "u_setup.slice_odds[20]",
  "u_setup.slice_odds[38]", "u_setup.slice_odds[39]", "u_setup.slice_odds[40]",
  "u_setup.slice_odds[57]", "u_setup.slice_odds[76]", "u_setup.slice_odds[95]",
]
reason = "Yosys merges flops that load the same value (root_head with root_look, odds_due with forming_late, equal bits of the odd multiples, sign copies in the top path field, bit 0 of 3x with 1x) and ties off flops that only ever load a 1 (root_head[62], root_head[38], repair_h1_magnitude[0]). These RTL registers have no flop of their own in the netlist."
