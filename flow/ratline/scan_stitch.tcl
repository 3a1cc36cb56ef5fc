# Top scan chains: the partitions, then the top's own flops

# Each chain runs from its scan_in port straight into the front end, whose
# chain the RTL already threads through lanes 0 to 3, and only then through
# the top's own flops to scan_out. The front end's scan inputs are then the
# ports, as in the RTL, so that signoff's equiv and rtl checks, which read
# the front end's inputs as macro inputs, match: with the top's flops ahead
# of it they differed (run ratline_route5).
# After lane 3, whose scan_out pins face the merge strip, each chain takes
# the flops of its own height band: the lower half westward, the upper half
# eastward, back to its scan_out port on the east edge. Chain 7, the
# northmost, takes the clk_ctrl flops at the west end of its band, between
# two lockup latches.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Return the clock port that reaches a pin through buffers and clock gates
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
}

# Release the merge word registers that the floorplan fixed beside their
# lanes, and the LLR stream's handshake registers beside its port, for
# global placement
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ([string match {u_merge.g_lane*word*} [$inst getName]] || [string match {u_merge.m_axis_tvalid$*} [$inst getName]] || [string match {u_merge.word_sent$*} [$inst getName]])} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released merge word registers and the stream's handshake registers to the legaliser"

# Sort the scan flops by domain, with their centres
set core {}
set control {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "clk_ctrl"} {
    lappend control $entry
  } else {
    lappend core $entry
  }
}

set frontend ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frontend"} { set frontend $inst }
}

# Order flops in 2 um columns of alternating direction, westward or
# eastward
proc walk {entries direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set slot [expr {$x / (2 * $dbu)}]
    if {$direction eq "west"} { set slot [expr {-$slot}] }
    lappend keyed [list $inst $slot [expr {$slot % 2 == 0 ? $y : -$y}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Split a band's flops at their middle height
proc halves {entries} {
  set sorted [lsort -integer -index 2 $entries]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Share the core flops by height: chain 7, the northmost, tops up the
# control flops to an even length
set total [expr {[llength $core] + [llength $control]}]
set share [expr {($total + $chains - 1) / $chains}]
set last_share [expr {max(0, min([llength $core], $share - [llength $control]))}]
set by_height [lsort -integer -index 2 $core]
set rest [expr {[llength $core] - $last_share}]
set bands {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set first [expr {$chain * $rest / ($chains - 1)}]
  set last [expr {($chain + 1) * $rest / ($chains - 1) - 1}]
  lappend bands [lrange $by_height $first $last]
}
lappend bands [lrange $by_height $rest end]

# A chain's last flop drives its scan_out port on the east edge, a path
# that func mode times (463 ps of output budget). A band whose upper half
# has no flop east of the lane columns would end its chain west of them,
# two lane columns and 400 um from the port: on the first placement of
# ratline_route10, chain 7 ended at u_distribution.r_data[191] in the spine
# and read -253 ps placed. Such a chain takes as its last flop the flop east
# of the lanes nearest its port, from a band that keeps another flop there.
set lane_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
  }
}
set tails [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [halves [lindex $bands $chain]] lower upper
  set tail_x 0
  foreach entry $upper {
    set tail_x [expr {max($tail_x, [lindex $entry 1])}]
  }
  if {$tail_x > $lane_east} continue
  set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set best ""
  for {set other 0} {$other < $chains} {incr other} {
    if {$other == $chain} continue
    set east {}
    foreach entry [lindex $bands $other] {
      if {[lindex $entry 1] > $lane_east} { lappend east $entry }
    }
    if {[llength $east] < 2} continue
    foreach entry $east {
      set distance [expr {abs([lindex $entry 1] - $port_x) + abs([lindex $entry 2] - $port_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $entry]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "scan chain $chain has no flop east of the lane columns, and no other band can spare one"
  }
  lassign $best distance other entry
  set index [lsearch -exact [lindex $bands $other] $entry]
  lset bands $other [lreplace [lindex $bands $other] $index $index]
  dict set tails $chain [lindex $entry 0]
  utl::info FLW 976 "Scan chain $chain ends at [[lindex $entry 0] getName] from band $other, [expr {$distance / double([$block getDbUnitsPerMicron])}] um from its port (its band ends [expr {($lane_east - $tail_x) / double([$block getDbUnitsPerMicron])}] um west of the lanes' east edge)"
}

# Return the net on a flop's output, creating one if it has none
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] scan_q_[$flop getId]]
  }
  return [$iterm getNet]
}

# Place a new cell at a port or a flop
proc at_box {inst object} {
  set box [$object getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A lockup latch clocked by the clock port of the flop before it
proc lockup {name feed flop clock} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::latch_master $name]
  at_box $latch $flop
  [$latch findITerm D] connect $feed
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  # The port's own buffer feeds the front end
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  at_box $in_buffer $in_port
  [$in_buffer findITerm A] connect [$in_port getNet]
  set feed [odb::dbNet_create $block scan_in_chain_$chain]
  [$in_buffer findITerm Y] connect $feed
  [$frontend findITerm "scan_in\[$chain\]"] connect $feed
  puts -nonewline $report "(partitions) "

  # Take lane 3's scan_out off the port: timing-driven placement may have
  # buffered the port, so walk back through buffers to the partition's pin
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set lane_out ""
  while {$out_net ne "NULL"} {
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} break
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      set lane_out $driver
      break
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} break
    set out_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$lane_out eq ""} {
    set seen [lmap iterm [[$out_port getNet] getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]}]
    utl::error FLW 945 "scan_out\[$chain\] is not driven by a partition through buffers: its net has $seen"
  }
  $lane_out disconnect
  set feed [odb::dbNet_create $block scan_top_chain_$chain]
  $lane_out connect $feed

  # The band's lower half westward, then the upper half eastward
  lassign [halves [lindex $bands $chain]] lower upper
  set westward [walk $lower west]
  set eastward [walk $upper east]
  set flop ""
  foreach flop $westward {
    [$flop findITerm SI] connect $feed
    set feed [output_net $flop]
    puts -nonewline $report "[$flop getName] "
  }
  set control_count 0
  if {$chain == $chains - 1 && [llength $control]} {
    set feed [lockup scan_lockup_${chain} $feed [expr {$flop eq "" ? [lindex $control 0 0] : $flop}] clk]
    puts -nonewline $report "scan_lockup_$chain "
    foreach flop [walk $control east] {
      [$flop findITerm SI] connect $feed
      set feed [output_net $flop]
      puts -nonewline $report "[$flop getName] "
      incr control_count
    }
    set feed [lockup scan_lockup_${chain}_ctrl $feed $flop clk_ctrl]
    puts -nonewline $report "scan_lockup_${chain}_ctrl "
  }
  foreach flop $eastward {
    [$flop findITerm SI] connect $feed
    set feed [output_net $flop]
    puts -nonewline $report "[$flop getName] "
  }
  if {[dict exists $tails $chain]} {
    set flop [dict get $tails $chain]
    [$flop findITerm SI] connect $feed
    set feed [output_net $flop]
    puts -nonewline $report "[$flop getName] "
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  at_box $out_buffer $out_port
  [$out_buffer findITerm A] connect $feed
  [$out_buffer findITerm Y] connect $out_net
  puts $report ""
  puts "Scan chain $chain: partitions, then [llength $westward] core flops westward and [llength $eastward] eastward[expr {$control_count ? ", with $control_count control flops between two lockup latches" : ""}]"
}
close $report

# Release scan enable and buffer its port, which buffer_ports skipped
unset_dont_touch [get_nets scan_en]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set enable_buffer [odb::dbInst_create $block $buffer_master input_scan_en]
at_box $enable_buffer $port
set enable_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
  $iterm connect $enable_net
}
[$enable_buffer findITerm A] connect $port_net
[$enable_buffer findITerm Y] connect $enable_net
puts "Scan enable: port buffer drives [$enable_net getITermCount] pins"

# Tie the supplies of the new cells
global_connect
