# Top outline from the partitions

# West to east: port strip, front end, spine, two lane columns, merge
# strip, with a channel between neighbours. North to south: two lane rows
# one band pitch apart, beside the front end.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc size_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 941 "No abstract for $name" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of lane] lane_width lane_height
lassign [size_of frontend] frontend_width frontend_height

set margin 1.08
set band 5.76
set channel $::env(TOP_CHANNEL)
# Each lane column can move up to 5.13 um east to meet both the site and
# the routing tile grid
set width [expr {$::env(TOP_STRIP) + $frontend_width + $::env(TOP_SPINE) + 2 * $lane_width + $::env(TOP_MERGE) + 5 * $channel + 2 * 5.13}]
set height [expr {max($frontend_height, 2 * $lane_height + $band) + 2 * $band}]
set die_width [expr {0.432 * ceil(($width + 2 * $margin) / 0.432)}]
set die_height [expr {$band * ceil(($height + 2 * $margin) / $band)}]
set core_right [expr {$margin + 0.054 * floor(($die_width - 2 * $margin) / 0.054 + 1e-6)}]
set core_top [expr {$margin + 0.27 * floor(($die_height - 2 * $margin) / 0.27 + 1e-6)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
puts "Outline: lane $lane_width x $lane_height um, front end $frontend_width x $frontend_height um"
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
