# Top fan-out trees

# The repairs buffer a net whose loads stand in a line as one chain: the
# output enable that m_axis_tready drives ran through 19 slew buffers in
# series along the merge strip's 380 um to its 192 registers (-83.7 ps, run
# ratline_place2). Every top net with many loads spread far gets a tree
# instead. Its loads go in groups, in order along the longer side of their
# box, each group to a buffer at its centre, and one root buffer in the
# middle of the loads drives those.
source $::env(RATLINE_ROOT)/flow/ratline/rows.tcl
load_rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_loads 48
set min_span [expr {150 * $dbu}]
set group_size 16
set ::root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Place a new buffer at the free spot nearest a point
proc buffer_near {master name x y} {
  set reach [expr {int(20 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [$master getWidth]
  set spot [nearest_spot $x $y [expr {$x - $reach}] [expr {$x + $reach}] $width]
  if {$spot eq ""} {
    utl::error FLW 961 "No row for $name near ($x, $y)"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $spot spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
  dict lappend ::taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
  return $inst
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# The centre of a net's pins other than one
proc net_centre {net skip} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} { return "" }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc move_driver {driver xs ys} {
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} return
  if {[string match repeater* [$inst getName]]} return
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} return
  }
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set centre [net_centre [$iterm getNet] $iterm]
    if {$centre ne ""} { lappend points $centre }
  }
  if {[llength $points] == 0} return
  set in_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set in_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend points [list [expr {min(max($in_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
    [expr {min(max($in_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set reach [expr {int(20 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [$master getWidth]
  set spot [nearest_spot $x $y [expr {$x - $reach}] [expr {$x + $reach}] $width]
  if {$spot eq ""} {
    utl::error FLW 963 "No row for the tree driver [$inst getName] near ($x, $y)"
  }
  lassign [$inst getLocation] old_x old_y
  lassign $spot spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  dict lappend ::taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Tree driver %s moved %.1f um, from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
    [expr {(abs($spot_x - $old_x) + abs($spot_y - $old_y)) / double($dbu)}] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]]
}

set trees 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  if {[llength [$net getBTerms]] || [string match scan_en* [$net getName]]} continue

  # Loads on standard cells only, spread over at least the span
  set driver ""
  set loads {}
  set blocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} { set blocked 1 }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $blocked || [llength $loads] < $min_loads} continue
  set xs [lmap iterm $loads {lindex [centre_of [list $iterm]] 0}]
  set ys [lmap iterm $loads {lindex [centre_of [list $iterm]] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) < $min_span} continue

  # The driver between its inputs and the loads. Global placement leaves it
  # at the centre of the net's loads and inputs, which the tree then takes
  # away: on the RTL of b1dbe7e the OR gate of the output enable
  # (advance, from m_axis_tready and m_axis_tvalid) stood 80 um west of
  # its inputs and of the root, and the path from m_axis_tready ran there
  # and back, -107 ps at SS after placement and -180.8 ps after the clock
  # tree (first placement of ratline_route12). A combinational driver that
  # the placer may move goes to the mean of its input nets' centres and of
  # the nearest point of the loads' box to them.
  move_driver $driver $xs $ys

  # Root at the point of the loads' box nearest the driver, on a net of its
  # own. In the middle of the loads, the root made the near loads' path run
  # to it and back: the output enable from m_axis_tready went 177 um down
  # the merge strip to its root and up again to the registers next to the
  # port, and missed setup by 11.3 ps at SS there (run ratline_route10).
  set axis [expr {$dy >= $dx ? 1 : 0}]
  set name "fanout_[$net getId]"
  lassign [centre_of [list $driver]] x y
  set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set root [buffer_near $::root_master ${name}_root $x $y]
  [$root findITerm A] connect $net
  set trunk [odb::dbNet_create $block ${name}_trunk]
  [$root findITerm Y] connect $trunk

  # Groups in order along the longer side, each behind a buffer at its centre
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [centre_of [list $iterm]] $axis]}]]
  set ordered [lmap entry $ordered {lindex $entry 0}]
  set count [llength $ordered]
  set groups [expr {int(ceil($count / double($group_size)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set members [lrange $ordered $first $last]
    lassign [centre_of $members] x y
    set leaf [buffer_near $::leaf_master ${name}_$group $x $y]
    set leaf_net [odb::dbNet_create $block ${name}_${group}_net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $leaf_net
  }
  puts [format "Fan-out tree for %s: %d loads over %.0f um in %d groups" [$net getName] $count \
    [expr {max($dx, $dy) / double($dbu)}] $groups]
  incr trees
}
utl::info FLW 962 "Built $trees fan-out trees"
