# Lane, after global route

# Swap the failing paths to SLVT
# The flow's repair gives up (RSZ-0062) with most cells on the failing
# paths still LVT: 5,932 of 8,455 on the 2,615 failing endpoints of run
# lane_route3. A pass of Vt swaps alone, down to the B0 margin, follows it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
