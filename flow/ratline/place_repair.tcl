# Top repair after detailed placement
source $::env(RATLINE_ROOT)/flow/ratline/no_pin_swap.tcl
source $::env(RATLINE_ROOT)/flow/common/place_repair.tcl
