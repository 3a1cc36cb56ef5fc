# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "Only $total scan flops for $chains chains"
}

# Cut the die into horizontal stripes of equal flop count, one chain each,
# and walk every stripe from west to east in columns of alternating direction
set column [expr {2 * $dbu}]
set by_height [lsort -integer -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set keyed {}
  foreach flop [lrange $by_height $first $last] {
    lassign $flop inst x y
    set slot [expr {($x - [$die xMin]) / $column}]
    set rise [expr {$slot % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $slot $rise]
  }
  lappend orders [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Return the net on an iterm, creating one if it has none
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Place a new buffer at a port and return its instance
proc port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from scan_in through its flops to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Feed the head from its own buffer at scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [port_buffer $block $buffer_master scan_in_buffer_$chain $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set feed [odb::dbNet_create $block scan_in_chain_$chain]
  [$in_buffer findITerm Y] connect $feed

  foreach flop $order {
    [$flop findITerm SI] connect $feed
    set feed [net_of $block [$flop findITerm QN] scan_q_[$flop getId]]
  }

  # Drive scan_out from the tail, through the port buffer if there is one
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set out_buffer [port_buffer $block $buffer_master scan_out_buffer_$chain $out_port]
    [$out_buffer findITerm Y] connect $out_net
  }
  set old [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] connect $feed

  # Remove the tie cell that held the output low
  if {$old ne "NULL" && [$old getITermCount] == 1} {
    set tie [[$old getFirstOutput] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }

  puts $report "chain $chain [llength $order] [lmap flop $order {$flop getName}]"
  puts "Scan chain $chain: [llength $order] flops"
}
close $report

# Tie the supplies of the new buffers
global_connect
