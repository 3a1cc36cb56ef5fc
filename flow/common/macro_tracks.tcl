# Macro rows on the M4 tracks

# Return the row-grid y nearest to start, stepping by direction (-1 or 1),
# at which the macro's M4 pins in the given orientation lie on M4 tracks.
# The detailed router finds no path to a west-facing fakeram pin that sits
# between tracks (DRT-0255), so every macro row is aligned this way.
proc macro_track_y {block inst orient start direction} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set m4 [[ord::get_db_tech] findLayer M4]

  # Centre of the first M4 pin, in the master's own coordinates
  set centre ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4 && $centre eq ""} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$centre eq ""} {
    utl::error FLW 913 "[$master getName] has no M4 pin"
  }
  if {$orient eq "MX"} {
    set centre [expr {$height - $centre}]
  }

  # M4 track origin and pitch
  set tracks [[$block findTrackGrid $m4] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]

  # Step along the rows until the pins meet the tracks
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y $start
  for {set step 0} {$step < 64} {incr step} {
    if {($y + $centre - $origin) % $pitch == 0} {
      return $y
    }
    set y [expr {$y + $direction * $row_height}]
  }
  utl::error FLW 914 "No row for [$inst getName] puts its M4 pins on tracks"
}
