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

# Fix a cell at a spot and mark it taken
proc fix_at {inst spot} {
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
