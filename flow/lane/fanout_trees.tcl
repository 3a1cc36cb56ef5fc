# Lane fan-out trees

# The timing-driven placer buffers a wide net along its Steiner tree, so a
# driver whose loads spread far ends up behind a chain of small buffers:
# the slot select that a_index decodes reached its 765 loads over
# 75 x 133 um through up to five buffers in series, 478 ps, the lane's
# worst 139 endpoints in run lane_route3. Such a tree is taken down and
# built again in two levels of clusters, leaf buffers of about 20 loads and
# a trunk buffer for each group of them, while the loads next to the driver
# stay on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_loads 128
set max_loads 2048
set min_span [expr {50 * $dbu}]
set near_driver [expr {12 * $dbu}]
set leaf_size 20
set trunk_size 8
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc placer_buffer {inst} {
  expr {[regexp {^place[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items {object x y} into groups of at most size, halving along the longer side
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$middle - 1}]] $size] [bisect [lrange $sorted $middle end] $size]
}

proc group_centre {items} {
  set count [llength $items]
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Place a buffer at a point and drive a new net with it
proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  return $inst
}

# Find the roots: nets driven by a cell that is not a placer buffer, with
# placer buffers among their loads
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [placer_buffer [$driver getInst]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [placer_buffer [$iterm getInst]]} {
      lappend roots $net
      break
    }
  }
}

set rebuilt 0
set removed 0
set added 0
foreach net $roots {
  set driver [$net getFirstOutput]
  lassign [centre [$driver getInst]] driver_x driver_y

  # Walk the placer's tree to its loads
  set buffers {}
  set leaves {}
  set direct {}
  set ported 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[llength [$current getBTerms]] || [$current isDoNotTouch]} {
      set ported 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[placer_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend leaves $iterm
        if {$current eq $net} { lappend direct $iterm }
      }
    }
  }
  if {$ported || [llength $leaves] < $min_loads || [llength $leaves] > $max_loads} continue
  set items [lmap iterm $leaves {concat [list $iterm] [centre [$iterm getInst]]}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span < $min_span} continue

  # Take the placer's buffers out and hang every load on the root
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && ![placer_buffer [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  set outputs [lmap inst $buffers {[$inst findITerm Y] getNet}]
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  incr removed [llength $buffers]

  # Loads beside the driver stay on it, the rest go to leaf buffers
  set far {}
  set kept 0
  foreach item $items {
    lassign $item iterm x y
    if {[lsearch -exact $direct $iterm] >= 0 && abs($x - $driver_x) + abs($y - $driver_y) <= $near_driver} {
      incr kept
    } else {
      lappend far $item
    }
  }
  set name "fanout_[$net getId]"
  set leaf_items {}
  set index 0
  foreach group [bisect $far $leaf_size] {
    lassign [group_centre $group] x y
    set leaf [new_buffer $leaf_master ${name}_leaf$index $x $y]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaf_items [list $leaf $x $y]
    incr index
  }

  # Trunk buffers over groups of leaves, driven by the root net
  set trunks 0
  if {[llength $leaf_items] <= $trunk_size} {
    foreach item $leaf_items {
      [[lindex $item 0] findITerm A] connect $net
    }
  } else {
    foreach group [bisect $leaf_items $trunk_size] {
      lassign [group_centre $group] x y
      set trunk [new_buffer $trunk_master ${name}_trunk$trunks $x $y]
      [$trunk findITerm A] connect $net
      set trunk_net [[$trunk findITerm Y] getNet]
      foreach item $group {
        [[lindex $item 0] findITerm A] connect $trunk_net
      }
      incr trunks
    }
  }
  incr added [expr {$index + $trunks}]
  incr rebuilt
  puts [format "Fan-out tree for %s: %d loads over %.0f um, %d placer buffers out, %d kept on the driver, %d leaf and %d trunk buffers" \
    [$net getName] [llength $leaves] [expr {$span / double($dbu)}] [llength $buffers] $kept $index $trunks]
}

# Tie the new buffers' supplies
global_connect
utl::info FLW 977 "Rebuilt $rebuilt fan-out trees: $removed placer buffers out, $added buffers in"
