# Top clock trunk
source $::env(RATLINE_ROOT)/flow/common/cts_sram_clocks.tcl

# The tree builder put the partitions and the clock gates on one macro tree
# and delayed the top's registers behind it, so that registers came out at
# 570 to 920 ps and the partitions at 540 to 720. Here every partition pin,
# clock gate and group of ungated registers gets a buffer chain of its own
# from its clock port. The builder then only grows the trees below the
# gates and groups, and the post-tree hook delays each chain to balance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::feed_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::feed_spacing [expr {120 * $dbu}]
set ::group_size [expr {100 * $dbu}]

# Return the centre of a pin, port or instance
proc shape_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a new cell, to be legalised later
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Drive some loads through a chain of buffers along a path of points, one
# buffer at each end and one at most every spacing; return the last buffer
proc feed_along {source loads points name} {
  set stops [list [lindex $points 0]]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} continue
    set pieces [expr {int(ceil($length / double($::feed_spacing)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend stops [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
    }
  }
  set net $source
  set index 0
  foreach stop $stops {
    set buffer [new_cell $::feed_master ${name}_$index {*}$stop]
    [$buffer findITerm A] connect $net
    set net [new_clock_net ${name}_net_$index]
    [$buffer findITerm Y] connect $net
    incr index
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $buffer
}

# Move each clock gate to the middle of its registers before its chain is
# laid. Placement leaves a gate by the logic of its enable; where its
# registers lie far off, the tree builder clones the gate and builds nothing
# below the clone, and one R bus copy's 192 registers hung on one buffer
# (540 ps of clock slew at TT, run ratline_route5). The cells are legalised
# after the tree.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [shape_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "Moved $moved_gates clock gates to the middle of their registers"

# Path from a port to a point: along the strip north of the partitions,
# then down to the point. Every partition sits below that strip with a
# channel of rows west of it, where the points lie.
set core [$block getCoreArea]
set partition_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}

# Each chain runs along a lane of its own in the strip, every second row,
# and drops to its point at an offset of its own. Laid side by side, the
# chains' routed wires coupled about 11 fF per 100 um a neighbour, which
# sign-off counts as grounded, and put their latencies up to 92 ps off the
# estimate (run ratline_route10). A non-default rule with the spacing for
# that stops the global router (GRT-0228).
set ::lane_ys {}
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $partition_top && [$box yMax] <= [$core yMax]} { lappend row_ys [$box yMin] }
}
set row_ys [lsort -integer -unique $row_ys]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
foreach row_y [lrange $row_ys 0 end-1] {
  if {[llength $::lane_ys] == 0 || $row_y - [lindex $::lane_ys end] >= 2 * $row_height - $row_height / 2} {
    lappend ::lane_ys [expr {$row_y + $row_height / 2}]
  }
}
set ::lane_pitch [expr {2 * $row_height}]
set ::lanes_used {east 0 west 0}
puts "Trunk lanes in the strip north of the partitions: [llength $::lane_ys]"
proc feed_path {port x y} {
  lassign [shape_centre $port] port_x port_y
  set side [expr {$x >= $port_x ? "east" : "west"}]
  set index [dict get $::lanes_used $side]
  dict incr ::lanes_used $side
  set lane_y [lindex $::lane_ys [expr {$index % [llength $::lane_ys]}]]
  set drop_x [expr {$x + (($index % 5) - 2) * $::lane_pitch}]
  list [list $port_x [expr {$port_y - 2 * [[ord::get_db_block] getDbUnitsPerMicron]}]] \
    [list $port_x $lane_y] [list $drop_x $lane_y] [list $drop_x $y]
}

# Sort each clock port's loads into partition pins, clock gates and groups
# of ungated registers on a square grid
set ::clock_feeds {}
set tree_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]

    # Drive every chain from one root buffer at the port
    lassign [shape_centre $bterm] x y
    set root [new_cell $::feed_master clkroot_[get_full_name $port] $x [expr {$y - 2 * $dbu}]]
    [$root findITerm A] connect $port_net
    set net [new_clock_net clkroot_[get_full_name $port]_net]
    [$root findITerm Y] connect $net

    set groups {}
    foreach iterm $loads {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lassign [shape_centre $iterm] x y
        $iterm disconnect
        set last [feed_along $net [list $iterm] [feed_path $bterm [expr {$x - 3 * $dbu}] $y] clkfeed_[$inst getName]]
        lappend ::clock_feeds [list partition [$inst getName] $last]
      } elseif {[string match ICG* [$master getName]]} {
        lassign [shape_centre $inst] x y
        $iterm disconnect
        set last [feed_along $net [list $iterm] [feed_path $bterm $x $y] clkfeed_[$inst getName]]
        lappend ::clock_feeds [list gate [$inst getName] $last]
        lappend tree_nets [[$inst findITerm GCLK] getNet]
      } else {
        lassign [shape_centre $inst] x y
        dict lappend groups "[expr {$x / $::group_size}] [expr {$y / $::group_size}]" $iterm
      }
    }

    # Feed each group at its registers' centre
    dict for {cell loads} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [shape_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
      }
      set x [expr {$sum_x / [llength $loads]}]
      set y [expr {$sum_y / [llength $loads]}]
      set name clkfeed_[get_full_name $port]_[join $cell _]
      set last [feed_along $net $loads [feed_path $bterm $x $y] $name]
      lappend ::clock_feeds [list group $name $last]
      lappend tree_nets [[$last findITerm Y] getNet]
    }
  }
}
puts "Clock trunk: [llength $::clock_feeds] chains from the clock ports"

# Build trees only below the chains. CTS_ARGS replaces the flow's own
# arguments, so they are repeated here. The builder splits -clk_nets at
# spaces and takes each name as it stands, escapes included, so the names
# go in as one plain string rather than a Tcl list.
set ::tree_nets [lmap net $tree_nets {$net getName}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $::tree_nets " "]]
