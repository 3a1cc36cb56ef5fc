# Partition origins and the M7 supply grid of the top

proc on_sites {x} {
  set block [ord::get_db_block]
  set core_x [[$block getCoreArea] xMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  expr {$core_x + $site_width * int(ceil(($x - $core_x) / double($site_width)))}
}

proc on_bands {y} {
  set band [expr {int(5.76 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {$band * int(ceil($y / double($band)))}
}

# West to east: port strip, front end, spine, the two lane columns and the
# merge strip, with a channel between neighbours; two lane rows one band
# pitch apart, the front end centred beside them. Every origin lies on the
# band pitch in y and on the sites in x. The lane columns also lie on the
# 0.57 um routing tile grid, since global routing counts a tile that a
# block's edge crosses as blocked on M6 and overflowed there on the
# wide-bus pins at the lanes' west edges.
proc partition_origins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set band [expr {int(5.76 * $dbu)}]
  set channel [expr {int($::env(TOP_CHANNEL) * $dbu)}]
  set tile 570
  set lane [[ord::get_db] findMaster lane]
  set frontend [[ord::get_db] findMaster frontend]
  if {$lane eq "NULL" || $frontend eq "NULL"} {
    utl::error FLW 941 "No abstract for the lane or the front end"
  }

  # Rows of lanes, and the front end centred beside them
  set south [on_bands [$core yMin]]
  set north [expr {$south + [$lane getHeight] + $band}]
  set middle [expr {($south + $north + [$lane getHeight]) / 2}]
  set frontend_y [on_bands [expr {$middle - [$frontend getHeight] / 2}]]

  # Lane columns on both grids, east of the spine
  set frontend_x [on_sites [expr {[$core xMin] + $::env(TOP_STRIP) * $dbu + $channel}]]
  set columns {}
  set x [expr {$frontend_x + [$frontend getWidth] + 2 * $channel + $::env(TOP_SPINE) * $dbu}]
  foreach column {west east} {
    set x [on_sites $x]
    for {set step 0} {$x % $tile != 0} {incr step} {
      if {$step > $tile} { utl::error FLW 943 "No site edge meets the tile grid near $x" }
      incr x $site_width
    }
    lappend columns $x
    set x [expr {$x + [$lane getWidth] + $channel}]
  }
  lassign $columns west east

  # Move the front end east, by less than one M7 pitch, until its centre
  # stands where the lanes' centres do on that grid
  lassign [m7_grid $west $east] pitch offset
  set lane_centre [expr {$west + [$lane getWidth] / 2}]
  set frontend_centre [expr {$frontend_x + [$frontend getWidth] / 2}]
  set shift [expr {fmod($lane_centre - $frontend_centre, $pitch)}]
  if {$shift < 0} { set shift [expr {$shift + $pitch}] }
  set frontend_x [expr {$frontend_x + $site_width * round($shift / $site_width)}]

  dict create frontend_x $frontend_x frontend_y $frontend_y west $west east $east south $south north $north \
    m7_pitch $pitch m7_offset $offset
}

# M7 supply pairs (VDD 0.544 um, gap 0.32 um, VSS 0.544 um) on a pitch of
# about 10.8 um that divides the lane column pitch, so that a pair stands
# centred on every lane. Sign-off's drop analysis feeds a partition's
# current into each of its M6 supply pins at the pin's middle, the
# partition's centre line; with no M7 pair there, that current ran up to
# 5.4 um along the 0.288 um pins and gave 1.2 of the top's 2.14% of drop
# (run clean_signoff). Returns the pitch and the offset from the core's west
# edge, in DBU.
proc m7_grid {west east} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane [[ord::get_db] findMaster lane]
  set column_pitch [expr {$east - $west}]
  set pitch [expr {$column_pitch / double(round($column_pitch / (10.8 * $dbu)))}]
  set pair [expr {(2 * 0.544 + 0.32) * $dbu}]
  set centre [expr {$west + [$lane getWidth] / 2.0}]
  set offset [expr {fmod($centre - $pair / 2 - [[$block getCoreArea] xMin], $pitch)}]
  list $pitch $offset
}
