# Lane, after global placement
source $::env(RATLINE_ROOT)/flow/common/scan_stitch.tcl
source $::env(RATLINE_ROOT)/flow/lane/fanout_trees.tcl
