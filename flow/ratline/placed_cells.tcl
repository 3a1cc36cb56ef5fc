# Top scan chains and the repeaters that placement asks for
source $::env(RATLINE_ROOT)/flow/ratline/scan_stitch.tcl

# Give a repeater to every net that now crosses a lane column, as placed
set ::top_repeater_pass placed
source $::env(RATLINE_ROOT)/flow/ratline/repeaters.tcl

# Hand every repeater to the legaliser, since the repairs may size it up
# beyond its fixed spot
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match repeater* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released repeaters to the legaliser"

# Build a tree for every net whose many loads stand far apart
source $::env(RATLINE_ROOT)/flow/ratline/fanout_trees.tcl
