# Top pins
source $::env(RATLINE_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Spread ports evenly over a list of track positions (DBU) on one edge
proc place_edge_pins {edge layer tracks patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [port_names $patterns]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 943 "$count pins on the $edge edge, but only [llength $tracks] $layer tracks"
  }
  set length 0.4
  set index 0
  foreach name $names {
    set position [expr {[lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]] / double($dbu)}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position] }
      north { set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]] }
    }
    set size [expr {$edge eq "north" ? [list 0.032 $length] : [list $length 0.032]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts "Placed $count pins on the $edge edge on $layer over [llength $tracks] tracks"
}

# M6 band tracks between two heights in um, clear of the top's M6 straps
proc band_tracks_between {low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks {}
  foreach y [band_track_positions] {
    if {$y >= $low * $dbu && $y <= $high * $dbu} { lappend tracks $y }
  }
  return $tracks
}

# Partition sizes and the front end's height, as the macro placement sets it
set lane [[ord::get_db] findMaster lane]
set frontend [[ord::get_db] findMaster frontend]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set frontend_width [expr {[$frontend getWidth] / double($dbu)}]
set frontend_height [expr {[$frontend getHeight] / double($dbu)}]
set band 5.76
set south [expr {$band * ceil([$core yMin] / double($dbu) / $band)}]
set middle [expr {$south + $lane_height + $band / 2}]
set frontend_y [expr {$band * ceil(($middle - $frontend_height / 2) / $band - 1e-9)}]

# Sample stream on the west, facing the front end
place_edge_pins west M6 [band_tracks_between $frontend_y [expr {$frontend_y + $frontend_height}]] {
  s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready
}

# Register port, clocks, resets, scan enable and scan inputs on the north
# above the spine, on M7 tracks clear of the M7 supply straps (pitch 10.8 um,
# pair 1.408 um wide from 2 um past the core's west edge), so that each pin
# can run south on M7
set spine [expr {[$core xMin] / double($dbu) + $::env(TOP_STRIP) + 2 * $::env(TOP_CHANNEL) + $frontend_width}]
set m7 [[ord::get_db_tech] findLayer M7]
set strap_low [expr {2.0 - 0.2}]
set strap_high [expr {2.0 + 2 * 0.544 + 0.32 + 0.2}]
set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  set um [expr {$x / double($dbu)}]
  set phase [expr {fmod($um - [$core xMin] / double($dbu), 10.8)}]
  if {$um >= $spine && $um <= $spine + $::env(TOP_SPINE) && ($phase < $strap_low || $phase > $strap_high)} {
    lappend tracks $x
  }
}
place_edge_pins north M7 $tracks {
  clk clk_ctrl rst_n rst_ctrl_n scan_en scan_in*
  s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*
}

# Scan outputs on the east edge, on the eight band tracks nearest lane 3's
# scan_out pins: every chain ends in lane 3 (south-east, unflipped), and
# scan_out is buffered from there, not registered. On the north edge above
# the spine the wire ran around the lane array (-502 ps, run top_timing).
set east_tracks [band_tracks_between $south [expr {$south + 2 * $lane_height + $band}]]
set lane_scan_out {}
foreach mterm [$lane getMTerms] {
  if {[string match scan_out* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend lane_scan_out [expr {$south + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
if {[llength $lane_scan_out] != 8} {
  utl::error FLW 944 "Expected eight scan_out pins on the lane, found [llength $lane_scan_out]"
}
set scan_centre [expr {([tcl::mathfunc::min {*}$lane_scan_out] + [tcl::mathfunc::max {*}$lane_scan_out]) / 2}]
set by_distance [lsort -real -index 1 [lmap y $east_tracks {list $y [expr {abs($y / double($dbu) - $scan_centre)}]}]]
set scan_tracks [lsort -integer [lmap entry [lrange $by_distance 0 7] {lindex $entry 0}]]
set llr_tracks {}
foreach y $east_tracks {
  if {$y ni $scan_tracks} { lappend llr_tracks $y }
}
place_edge_pins east M6 $scan_tracks {scan_out*}

# LLR stream on the east, facing the merge strip
place_edge_pins east M6 $llr_tracks {
  m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready
}
