# Top: partitions as blocks

# The front end stands east of the port strip, the lanes in a 2 x 2 array
# east of the spine (lanes 0 and 1 north, 2 and 3 south), all in R0. Every
# block's origin lies on the band pitch, so that the bands of all
# partitions line up with each other and with the top's M6 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band [expr {int(5.76 * $dbu)}]
set channel [expr {int($::env(TOP_CHANNEL) * $dbu)}]

proc on_sites {x} {
  upvar site_width site_width core core
  return [expr {[$core xMin] + $site_width * int(ceil(($x - [$core xMin]) / double($site_width)))}]
}
# Global routing counts a tile that a block's edge crosses as blocked on
# M6, and overflowed there on the wide-bus pins at the lanes' west edges,
# so the lanes' edges also lie on the 0.57 um tile grid
set tile 570
proc on_tiles {x} {
  upvar site_width site_width core core tile tile
  set x [on_sites $x]
  for {set step 0} {$x % $tile != 0} {incr step} {
    if {$step > $tile} {
      utl::error FLW 943 "No site edge meets the tile grid near $x"
    }
    incr x $site_width
  }
  return $x
}
proc on_bands {y} {
  upvar band band
  return [expr {$band * int(ceil($y / double($band)))}]
}
proc place_block {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0 -exact
}

set lanes {}
set frontend ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lane { lappend lanes [list [$inst getName] $inst] }
    frontend { set frontend $inst }
  }
}
if {[llength $lanes] != 4 || $frontend eq ""} {
  utl::error FLW 942 "Expected one frontend and four lanes, found [llength $lanes] lanes"
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
set frontend_width [[$frontend getMaster] getWidth]
set frontend_height [[$frontend getMaster] getHeight]

# Rows of lanes, and the front end centred beside them
set south [on_bands [$core yMin]]
set north [expr {$south + $lane_height + $band}]
set middle [expr {($south + $north + $lane_height) / 2}]
set frontend_y [on_bands [expr {$middle - $frontend_height / 2}]]

set frontend_x [on_sites [expr {[$core xMin] + $::env(TOP_STRIP) * $dbu + $channel}]]
place_block $frontend $frontend_x $frontend_y
set west [on_tiles [expr {$frontend_x + $frontend_width + 2 * $channel + $::env(TOP_SPINE) * $dbu}]]
set east [on_tiles [expr {$west + $lane_width + $channel}]]
foreach inst $lanes x [list $west $east $west $east] y [list $north $north $south $south] {
  place_block $inst $x $y
}
