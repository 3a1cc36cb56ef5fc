# Routing blockages over the top's M6 bands
source $::env(RATLINE_ROOT)/flow/common/bands.tcl

# Block each band on M6 except for a short stub at each edge, where the
# partition reaches its pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stub [expr {int(1.5 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set count 0
foreach box [band_boxes] {
  lassign $box low high
  odb::dbObstruction_create $block $m6 [expr {[$die xMin] + $stub}] $low [expr {[$die xMax] - $stub}] $high
  incr count
}
puts "Blocked $count M6 bands"
