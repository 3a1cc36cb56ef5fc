# Repair after the clock tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the centre of an iterm's pin
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the nets below a clock net, through buffers only, that clock flops
proc register_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend leaves {*}[register_leaves [$out getNet]]
      }
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops} { lappend leaves $net }
  return $leaves
}

# Give each SRAM a clock buffer of its own at its clock pin, fed from the
# net above the nearest leaf of the tree that its old net now roots (through
# buffers only, so that it stays behind the same clock gate). Hung on the
# leaf itself, a far SRAM got 78 ps of wire and 175 ps of slew.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance -1
  foreach leaf [register_leaves $root] {
    lassign [iterm_centre [$leaf getFirstOutput]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  if {$best eq ""} {
    utl::warn FLW 941 "$sram finds no register leaf below $net_name, and stays on it"
    $iterm connect $root
    continue
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed $best
  if {$best ne $root} {
    set feed [[$leaf_buffer findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Clock of %s from %s through %s, beside %s at %.1f um" $sram [$feed getName] \
    [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
detailed_placement

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival (the flow unsets SDC_FILE by now)
set ::clock_tree_built 1
read_sdc $::env(RATLINE_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold to the margins, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
