# Pins on M6 inside the top's bands
source $::env(RATLINE_ROOT)/flow/common/bands.tcl

# Expand port patterns into names, each bus from bit 0 upwards
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 901 "No port matches $pattern"
    }
    foreach name [lsort -dictionary $found] {
      lappend names $name
    }
  }
  return $names
}

# Spread the ports evenly over the band tracks of one edge (west or east),
# listed from south to north
proc place_band_pins {side patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [port_names $patterns]
  set tracks [band_track_positions]
  set count [llength $names]
  set slots [llength $tracks]
  if {$count > $slots} {
    utl::error FLW 902 "$count pins on the $side edge, but only $slots band tracks"
  }
  set length 0.4
  if {$side eq "west"} {
    set x [expr {[$die xMin] / double($dbu) + $length / 2}]
  } else {
    set x [expr {[$die xMax] / double($dbu) - $length / 2}]
  }
  set index 0
  foreach name $names {
    set slot [expr {int(($index + 0.5) * $slots / $count)}]
    set y [expr {[lindex $tracks $slot] / double($dbu)}]
    place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size [list $length 0.032]
    incr index
  }
  puts "Placed $count pins on the $side edge over $slots band tracks"
}
