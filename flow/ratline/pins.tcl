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

# Partition sizes and origins, as the macro placement sets them
source $::env(RATLINE_ROOT)/flow/ratline/layout.tcl
set origins [partition_origins]
set lane [[ord::get_db] findMaster lane]
set frontend [[ord::get_db] findMaster frontend]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set frontend_width [expr {[$frontend getWidth] / double($dbu)}]
set frontend_height [expr {[$frontend getHeight] / double($dbu)}]
set band 5.76
set south [expr {[dict get $origins south] / double($dbu)}]
set frontend_y [expr {[dict get $origins frontend_y] / double($dbu)}]

# Return the heights (um, die) of a partition's pins, from its master and
# its origin's height
proc master_pin_heights {master pattern origin_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set heights {}
  foreach mterm [$master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend heights [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real $heights]
}

# Take from a list of tracks (DBU) the one nearest each height (um); return
# {taken rest}
proc nearest_tracks {tracks heights} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taken {}
  foreach height $heights {
    set best ""
    foreach y $tracks {
      if {$y in $taken} continue
      if {$best eq "" || abs($y / double($dbu) - $height) < abs($best / double($dbu) - $height)} { set best $y }
    }
    lappend taken $best
  }
  set rest {}
  foreach y $tracks {
    if {$y ni $taken} { lappend rest $y }
  }
  list [lsort -integer $taken] $rest
}

# Scan inputs on the west, on the band tracks nearest the front end's
# scan_in pins: each chain enters the front end straight from its port.
# Above the spine the wire ran 300 um round the front end's corner and
# failed its functional budget by 82 ps after the tree.
set west_tracks [band_tracks_between $frontend_y [expr {$frontend_y + $frontend_height}]]
set frontend_scan_in [master_pin_heights $frontend scan_in* $frontend_y]
if {[llength $frontend_scan_in] != 8} {
  utl::error FLW 948 "Expected eight scan_in pins on the front end, found [llength $frontend_scan_in]"
}
lassign [nearest_tracks $west_tracks $frontend_scan_in] scan_in_tracks sample_tracks
place_edge_pins west M6 $scan_in_tracks {scan_in*}

# Sample stream on the west, facing the front end
place_edge_pins west M6 $sample_tracks {
  s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready
}

# Register port, clocks, resets and scan enable on the north above the
# spine, on M7 tracks clear of the M7 supply pairs (1.408 um wide, with
# 0.2 um to spare), so that each pin can run south on M7
set spine_west [expr {([dict get $origins frontend_x] + [$frontend getWidth]) / double($dbu) + $::env(TOP_CHANNEL)}]
set spine_east [expr {[dict get $origins west] / double($dbu) - $::env(TOP_CHANNEL)}]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [expr {[dict get $origins m7_pitch] / $dbu}]
set strap_low [expr {[dict get $origins m7_offset] / $dbu - 0.2}]
set strap_high [expr {[dict get $origins m7_offset] / $dbu + 2 * 0.544 + 0.32 + 0.2}]
set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  set um [expr {$x / double($dbu)}]
  set phase [expr {fmod($um - [$core xMin] / double($dbu), $pitch)}]
  set clear 1
  foreach wrap {-1 0 1} {
    set shifted [expr {$phase + $wrap * $pitch}]
    if {$shifted >= $strap_low && $shifted <= $strap_high} { set clear 0 }
  }
  if {$um >= $spine_west && $um <= $spine_east && $clear} {
    lappend tracks $x
  }
}
place_edge_pins north M7 $tracks {
  clk clk_ctrl rst_n rst_ctrl_n scan_en
  s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*
}

# Scan outputs on the east edge, one in each eighth of the lane array's
# height, from chain 0 in the south to chain 7 in the north. After lane 3 a
# chain runs through the top's flops of its own height band and returns
# east through the band's upper half, so its last flop lies at that height.
set east_low $south
set east_high [expr {$south + 2 * $lane_height + $band}]
set east_tracks [band_tracks_between $east_low $east_high]
set scan_heights {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_heights [expr {$east_low + ($chain + 0.75) * ($east_high - $east_low) / 8}]
}
lassign [nearest_tracks $east_tracks $scan_heights] scan_tracks llr_tracks
place_edge_pins east M6 $scan_tracks {scan_out*}

# LLR stream on the east, facing the merge strip
place_edge_pins east M6 $llr_tracks {
  m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready
}
