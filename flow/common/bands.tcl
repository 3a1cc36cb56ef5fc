# M6 bands kept free for the top

# Of every 90 M6 tracks, the lowest 30 belong to the top
set ::band_period_tracks 90
set ::band_tracks 30

proc m6_tracks {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  return [$grid getGridY]
}

proc band_pitch {} {
  set tracks [m6_tracks]
  return [expr {([lindex $tracks 1] - [lindex $tracks 0]) * $::band_period_tracks}]
}

# Boxes {y_low y_high} in DBU of every band inside the die
proc band_boxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [band_pitch]
  set height [expr {$pitch * $::band_tracks / $::band_period_tracks}]
  set boxes {}
  for {set low [$die yMin]} {$low + $height <= [$die yMax]} {incr low $pitch} {
    lappend boxes [list $low [expr {$low + $height}]]
  }
  return $boxes
}

# M6 track positions in DBU that lie inside a band
proc band_track_positions {} {
  set positions {}
  set index 0
  foreach y [m6_tracks] {
    if {$index % $::band_period_tracks < $::band_tracks} {
      lappend positions $y
    }
    incr index
  }
  return $positions
}
