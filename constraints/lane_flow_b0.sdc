# Lane, flow constraints at the B0 period
source $::env(RATLINE_ROOT)/constraints/lane_func_b0.sdc

# Release scan enable so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Give scan enable ten core periods for setup, since it never changes while
# the core clock runs at speed. No sign-off mode times it: func holds it at 0
# and shift at 1 by case analysis
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
