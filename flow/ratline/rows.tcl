# Row tables for the top's fixed cells

# Hook scripts are sourced inside a procedure, so the tables are global.
# Rows by height hold {x_low x_high orient site}; the boxes taken in a row
# are those of the taps and of every cell fixed so far.
proc load_rows {} {
  set block [ord::get_db_block]
  set ::rows_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::row_ys [lsort -integer [dict keys $::rows_at]]
  set ::taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc is_free {row_y low high} {
  if {![dict exists $::taken $row_y]} { return 1 }
  foreach box [dict get $::taken $row_y] {
    if {$low < [lindex $box 1] && $high > [lindex $box 0]} { return 0 }
  }
  return 1
}

# Return the free spot nearest a point within an x window, searching the
# rows outward from the point's height
proc nearest_spot {x y low high width} {
  set order [lsort -integer -index 1 [lmap row_y $::row_ys {list $row_y [expr {abs($row_y - $y)}]}]]
  foreach entry $order {
    set row_y [lindex $entry 0]
    foreach row [dict get $::rows_at $row_y] {
      lassign $row row_low row_high orient site
      set start [expr {max($low, $row_low)}]
      set stop [expr {min($high, $row_high)}]
      set best ""
      for {set spot [expr {$row_low + $site * int(ceil(($start - $row_low) / double($site)))}]} \
          {$spot + $width <= $stop} {incr spot $site} {
        if {![is_free $row_y $spot [expr {$spot + $width}]]} continue
        if {$best eq "" || abs($spot - $x) < abs($best - $x)} { set best $spot }
      }
      if {$best ne ""} { return [list $best $row_y $orient] }
    }
  }
  return ""
}

# Fix a cell at a spot and mark it taken
proc fix_at {inst spot} {
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
