# Setup repair after detailed placement

# Repair to the margin that the later 889 ps ECO needs, then legalise
# again. RATLINE_REPAIR_ITERATIONS caps the effort on RTL that is far from
# its clock, where the repair would run for hours to little effect.
estimate_parasitics -placement
set limit {}
if {[info exists ::env(RATLINE_REPAIR_ITERATIONS)]} {
  set limit [list -max_iterations $::env(RATLINE_REPAIR_ITERATIONS)]
}
repair_timing -setup -setup_margin $::env(RATLINE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) {*}$limit -verbose
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Tie the supplies of every cell that placement and repair added
global_connect
report_worst_slack -max
report_worst_slack -min
