# Check the top's repeater nets on a legal placement
#
# Each repeater drives over one lane column, so every load of its net must
# stand in the region next to the repeater's own, across that column: the
# spine, a channel or the merge strip. A load two regions away hangs on an
# unrepeated wire over both columns, which the repairs may not buffer since
# the net is dont-touch. Stops the flow on such a load; with
# RATLINE_CHECK_ONLY set, only reports.

proc check_repeater_nets {} {
  set block [ord::get_db_block]
  set columns {}
  foreach lane {0 1} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
  # Region of a point: 0 spine, 1 channel, 2 merge strip; a lane pin
  # counts on the side of the edge that it stands on
  set region_of {{columns x} {
    set region 0
    foreach column $columns {
      if {$x >= [lindex $column 1]} { incr region }
    }
    return $region
  }}
  set nets 0
  set bad 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || ![string match repeater*_net [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 971 "Repeater net [$net getName] has no driver"
    }
    incr nets
    set home [apply $region_of $columns [lindex [[$driver getInst] getLocation] 0]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set inst_box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set x [expr {$x - [$inst_box xMin] < [$inst_box xMax] - $x ? [$inst_box xMin] - 1 : [$inst_box xMax]}]
      } else {
        set x [lindex [$inst getLocation] 0]
      }
      set region [apply $region_of $columns $x]
      if {abs($region - $home) > 1} {
        incr bad
        if {$bad <= 20} {
          puts "Repeater net [$net getName]: load [$inst getName] in region $region, driver in region $home"
        }
      }
    }
  }
  utl::info FLW 972 "Checked $nets repeater nets: $bad loads stand two regions from their driver"
  if {$bad > 0 && ![info exists ::env(RATLINE_CHECK_ONLY)]} {
    utl::error FLW 973 "$bad loads of repeater nets stand beyond the column that the repeater drives over"
  }
  return $bad
}
check_repeater_nets
