# Top pins
source $::env(RATLINE_ROOT)/flow/common/pins.tcl

# Spread ports evenly over one layer's tracks along part of an edge; low and
# high are in um along the edge
proc place_edge_pins {edge layer low high patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$edge in {north south}}]
  set tracks {}
  foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$position >= $low * $dbu && $position <= $high * $dbu} { lappend tracks $position }
  }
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
    set size [expr {$vertical ? [list 0.032 $length] : [list $length 0.032]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts "Placed $count pins on the $edge edge on $layer"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set frontend [[ord::get_db] findMaster frontend]
set frontend_width [expr {[$frontend getWidth] / double($dbu)}]
set frontend_height [expr {[$frontend getHeight] / double($dbu)}]

# Sample stream on the west, facing the front end
set middle [expr {$height / 2}]
place_edge_pins west M6 [expr {$middle - $frontend_height / 2}] [expr {$middle + $frontend_height / 2}] {
  s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready
}

# Register port, clocks, resets and scan on the north, above the spine
set spine [expr {1.08 + $::env(TOP_STRIP) + 2 * $::env(TOP_CHANNEL) + $frontend_width}]
place_edge_pins north M7 $spine [expr {$spine + $::env(TOP_SPINE)}] {
  clk clk_ctrl rst_n rst_ctrl_n scan_en scan_in* scan_out*
  s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*
}

# LLR stream on the east, facing the merge strip
place_edge_pins east M6 2 [expr {$height - 2}] {
  m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready
}
