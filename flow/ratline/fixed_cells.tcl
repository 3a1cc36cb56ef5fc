# Top cells fixed before placement
source $::env(RATLINE_ROOT)/flow/ratline/merge_place.tcl
source $::env(RATLINE_ROOT)/flow/ratline/repeaters.tcl
