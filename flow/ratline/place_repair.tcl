# Top repair after detailed placement
source $::env(RATLINE_ROOT)/flow/ratline/touch_limits.tcl
source $::env(RATLINE_ROOT)/flow/common/place_repair.tcl

# Every repeater net's loads across the one column that it drives over
source $::env(RATLINE_ROOT)/flow/ratline/check_repeater_nets.tcl
