# Top scan chains: the top's own flops, then the partitions

# Each chain runs from scan_in through the top's flops into the front end,
# whose chain the RTL already threads through lanes 0 to 3 to scan_out.
# scan_in is on the north edge above the spine and the front end's scan_in
# pins on its west edge, so a chain takes the spine's flops first, west to
# east, and those west of the front end's east edge last: it starts near its
# port and ends next to the front end's pins. The merge strip's flops go
# after lane 3 instead, between its scan_out pins and the scan_out ports on
# the east edge. Ahead of the front end, the hops to the strip and back ran
# over the lane array, where no buffer can stand (-215 ps at global route,
# run ratline_route3).
# The clk_ctrl flops head chain 7, followed by a lockup latch.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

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

# The front end's east edge, and the lane array's
set frontend ""
set lanes_east 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "frontend"} { set frontend $inst }
  if {$master eq "lane"} { set lanes_east [expr {max($lanes_east, [[$inst getBBox] xMax])}] }
}
set ::frontend_east [[$frontend getBBox] xMax]

# Split an order into the flops ahead of the front end and the merge
# strip's flops east of the lanes
proc split_at {order east} {
  set ahead {}
  set strip {}
  foreach flop $order {
    set box [$flop getBBox]
    if {([$box xMin] + [$box xMax]) / 2 > $east} {
      lappend strip $flop
    } else {
      lappend ahead $flop
    }
  }
  return [list $ahead $strip]
}

# Order flops west to east in 2 um columns of alternating direction, those
# west of the front end's east edge after the rest
proc walk {entries} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_columns [expr {[[[ord::get_db_block] getDieArea] xMax] / (2 * $dbu) + 1}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set slot [expr {$x / (2 * $dbu)}]
    if {$x < $::frontend_east} { incr slot $die_columns }
    lappend keyed [list $inst $slot [expr {$slot % 2 == 0 ? $y : -$y}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Share the core flops by height: chain 7, the northmost, tops up the
# control flops to an even length
set total [expr {[llength $core] + [llength $control]}]
set share [expr {($total + $chains - 1) / $chains}]
set last_share [expr {max(0, min([llength $core], $share - [llength $control]))}]
set by_height [lsort -integer -index 2 $core]
set rest [expr {[llength $core] - $last_share}]
set orders {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set first [expr {$chain * $rest / ($chains - 1)}]
  set last [expr {($chain + 1) * $rest / ($chains - 1) - 1}]
  lappend orders [walk [lrange $by_height $first $last]]
}
lappend orders [walk [lrange $by_height $rest end]]

# Return the net on a flop's output, creating one if it has none
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] scan_q_[$flop getId]]
  }
  return [$iterm getNet]
}

# Place a new cell at a port
proc at_port {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Feed the head from its own buffer at scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  at_port $in_buffer $in_port
  [$in_buffer findITerm A] connect [$in_port getNet]
  set feed [odb::dbNet_create $block scan_in_chain_$chain]
  [$in_buffer findITerm Y] connect $feed

  # Control flops and the lockup latch first in the last chain
  if {$chain == $chains - 1 && [llength $control]} {
    foreach flop [walk $control] {
      [$flop findITerm SI] connect $feed
      set feed [output_net $flop]
      puts -nonewline $report "[$flop getName] "
    }
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
    set box [$flop getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $feed
    [$latch findITerm CLK] connect [[$block findBTerm clk_ctrl] getNet]
    set feed [odb::dbNet_create $block scan_lockup_q_$chain]
    [$latch findITerm Q] connect $feed
    puts -nonewline $report "[$latch getName] "
  }

  lassign [split_at $order $lanes_east] ahead strip
  foreach flop $ahead {
    [$flop findITerm SI] connect $feed
    set feed [output_net $flop]
    puts -nonewline $report "[$flop getName] "
  }

  # Hand the chain to the front end
  [$frontend findITerm "scan_in\[$chain\]"] connect $feed
  puts -nonewline $report "(partitions) "

  # Thread the merge strip's flops between lane 3 and scan_out
  # Timing-driven placement may have buffered the port, so walk back through
  # buffers to the partition's pin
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
  if {[llength $strip]} {
    $lane_out disconnect
    set feed [odb::dbNet_create $block scan_strip_chain_$chain]
    $lane_out connect $feed
    foreach flop $strip {
      [$flop findITerm SI] connect $feed
      set feed [output_net $flop]
      puts -nonewline $report "[$flop getName] "
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    at_port $out_buffer $out_port
    [$out_buffer findITerm A] connect $feed
    [$out_buffer findITerm Y] connect $out_net
  }
  puts $report ""
  puts "Scan chain $chain: [llength $ahead] core flops ahead of the front end, [llength $strip] after lane 3[expr {$chain == $chains - 1 ? ", [llength $control] control flops and a lockup latch" : ""}]"
}
close $report

# Release scan enable and buffer its port, which buffer_ports skipped
unset_dont_touch [get_nets scan_en]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set enable_buffer [odb::dbInst_create $block $buffer_master input_scan_en]
at_port $enable_buffer $port
set enable_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
  $iterm connect $enable_net
}
[$enable_buffer findITerm A] connect $port_net
[$enable_buffer findITerm Y] connect $enable_net
puts "Scan enable: port buffer drives [$enable_net getITermCount] pins"

# Tie the supplies of the new cells
global_connect
