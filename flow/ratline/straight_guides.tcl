# Straight route guides for the wires over the lanes
#
# Each wire over a lane runs from its repeater to its receiver on a band
# track that the lane leaves free (flow/ratline/repeaters.tcl). The global
# router nevertheless detours most of them below the lanes: it counts the
# lanes' own edge pins against the edge tiles' M6 capacity, and with only
# the 12 wires of one band over u_lane2 routed it read a capacity of 0 to 2
# at the lane's edge tiles and sent all 12 round (session 12). A wire of
# 192 um over u_lane2 became 400 um of M2 and M3 below the lanes (-555 ps
# at global route). The detailed router works on tracks, where the band
# track is free, so each such wire's guides are replaced here by a straight
# path: the repeater's and the receiver's tiles on M1 to M6, up or down the
# tile column to the track's tile row, and M6 along that row.

proc straight_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tile 570
  set origin_x 0
  set origin_y 0
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    lappend layers [$tech findLayer $name]
  }
  set m6 [lindex $layers end]
  set die [$block getDieArea]
  set count 0
  foreach inst [$block getInsts] {
    set track [odb::dbIntProperty_find $inst band_track]
    if {$track eq "NULL"} continue
    set y [$track getValue]
    set net [[$inst findITerm Y] getNet]
    set receiver [$block findInst "[$inst getName]_far"]
    if {$net eq "NULL" || $receiver eq "NULL" || [[$receiver findITerm A] getNet] ne $net} {
      utl::error FLW 964 "[$inst getName] has no receiver on its wire over the lane"
    }
    set row [expr {($y - $origin_y) / $tile}]
    set boxes {}
    set columns {}
    foreach iterm [list [$inst findITerm Y] [$receiver findITerm A]] {
      set box [$iterm getBBox]
      set column [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $tile}]
      set pin_row [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $tile}]
      set low [expr {min($row, $pin_row)}]
      set high [expr {max($row, $pin_row)}]
      lappend boxes [list $column $low $column $high]
      lappend columns $column
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach box $boxes {
      lassign $box c0 r0 c1 r1
      set rect [odb::new_Rect [expr {$origin_x + $c0 * $tile}] [expr {$origin_y + $r0 * $tile}] \
        [expr {min($origin_x + ($c1 + 1) * $tile, [$die xMax])}] [expr {min($origin_y + ($r1 + 1) * $tile, [$die yMax])}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
    set c0 [tcl::mathfunc::min {*}$columns]
    set c1 [tcl::mathfunc::max {*}$columns]
    set rect [odb::new_Rect [expr {$origin_x + $c0 * $tile}] [expr {$origin_y + $row * $tile}] \
      [expr {$origin_x + ($c1 + 1) * $tile}] [expr {$origin_y + ($row + 1) * $tile}]]
    odb::dbGuide_create $net $m6 $m6 $rect 0
    incr count
  }
  utl::info FLW 965 "Straight guides for $count wires over the lanes"
}
straight_guides
