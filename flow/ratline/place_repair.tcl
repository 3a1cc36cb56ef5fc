# Top repair after detailed placement
source $::env(RATLINE_ROOT)/flow/ratline/touch_limits.tcl
source $::env(RATLINE_ROOT)/flow/common/place_repair.tcl
