# Top scan chains and the repeaters that placement asks for
source $::env(RATLINE_ROOT)/flow/ratline/scan_stitch.tcl

# Give a repeater to every net that now crosses a lane column, as placed
set ::top_repeater_pass placed
source $::env(RATLINE_ROOT)/flow/ratline/repeaters.tcl
