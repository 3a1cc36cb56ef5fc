# Top clock balance
source $::env(RATLINE_ROOT)/flow/ratline/touch_limits.tcl
source $::env(RATLINE_ROOT)/flow/ratline/trunk_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# SLVT delay buffers, so that a delayed chain keeps pace with the latest
# ones at every corner: from SS to FF an SLVT BUFx4 falls to 0.65 of its
# delay, as do those chains, whose wires do not scale; an LVT one to 0.61
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
source /opt/signoff/sdc.tcl

# Return the middle of a partition's insertion delay at a corner, from the
# clock-tree paths of its Liberty view
proc insertion_delay {master corner} {
  set files $::env([string toupper $corner]_LIB_FILES)
  foreach file $files {
    if {![string match "*/${master}_*.lib" $file]} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern "timing_type\\s*:\\s*$type;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 951 "No $type in $file"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  }
  utl::error FLW 952 "No $corner Liberty view for $master"
}

# Return a pin's rising clock arrival at a corner, midway between early and late
proc clock_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner " [$path tag]]} { lappend times [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
  }
  if {![llength $times]} { utl::error FLW 953 "No clock arrives at $pin" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# Return the register clock pins below a net, through buffers and gates,
# by name without escapes
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins [string map {\\ ""} [$inst getName]]/CLK }
      continue
    }
    if {![regexp {^(BUF|INV|ICG)} $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[registers_below [$output getNet]]
      }
    }
  }
  return $pins
}

# Return each chain's latency at a corner: the mean arrival of the
# registers below it, each midway between early and late as the port
# budgets take it, or a partition's pin arrival plus its insertion delay
proc chain_latencies {corner} {
  set block [ord::get_db_block]
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrivals [string map {\\ ""} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set latencies {}
  foreach feed $::clock_feeds {
    lassign $feed kind name last
    if {$kind eq "partition"} {
      set master [[[$block findInst $name] getMaster] getName]
      dict set latencies $name [expr {[clock_arrival $name/clk $corner] + [insertion_delay $master $corner]}]
      continue
    }
    set sum 0
    set count 0
    foreach pin [registers_below [[$last findITerm Y] getNet]] {
      if {![dict exists $arrivals $pin]} { utl::error FLW 954 "No clock arrival at $pin" }
      set sum [expr {$sum + [dict get $arrivals $pin]}]
      incr count
    }
    if {$count} { dict set latencies $name [expr {$sum / $count}] }
  }
  return $latencies
}

proc report_chains {title latencies target} {
  puts "$title, target [format %.1f $target] ps:"
  dict for {name value} $latencies {
    puts [format "  %-48s %7.1f ps, %6.1f early" $name $value [expr {$target - $value}]]
  }
}

# Buffer the registers of clock gates that the builder cloned. It clones a
# gate whose registers lie far apart but, given its nets by name, builds
# nothing below the clone, and a second run stops on its delay tables
# (CTS-0065). A clone's registers go to leaf buffers by 20 um squares, at
# most 24 a buffer, under one root buffer at the clone: on run
# ratline_route5 one buffer took a clone's 192 registers, with 540 ps of
# clock slew at TT.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [$net getName] in $::tree_nets} continue
  set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm GCLK]]
  set squares {}
  foreach iterm $loads {
    lassign [shape_centre [$iterm getInst]] x y
    dict lappend squares "[expr {$x / (20 * $dbu)}] [expr {$y / (20 * $dbu)}]" $iterm
  }
  set groups {}
  dict for {square members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first 24} {
      lappend groups [lrange $members $first [expr {$first + 23}]]
    }
  }
  lassign [shape_centre $inst] gate_x gate_y
  set root [new_cell $::feed_master clkbuf_clone_[$inst getId] $gate_x $gate_y]
  set root_net [new_clock_net clknet_clone_[$inst getId]]
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [shape_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set leaf [new_cell $::feed_master clkbuf_clone_[$inst getId]_$index [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set leaf_net [new_clock_net clknet_clone_[$inst getId]_$index]
    foreach iterm $group { $iterm connect $leaf_net }
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    incr index
  }
  puts "Buffered [llength $loads] registers of the cloned gate [$inst getName] with $index leaf buffers"
}

# Move each leaf buffer to the centre of its registers, dummy loads aside.
# Where the registers
# line a strip beside a partition, the builder puts the leaf in the nearest
# channel instead, up to 100 um away, and the registers then saw 220 ps of
# clock slew.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set count 0
      break
    }
    lassign [shape_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
puts "Moved $moved leaf buffers to their registers"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return each chain's latency at every corner of the session
proc corner_latencies {} {
  set found {}
  foreach corner $::env(CORNERS) {
    dict for {name value} [chain_latencies $corner] { dict set found $name $corner $value }
  }
  return $found
}

# Return the number of delay buffers that brings a chain closest to the
# targets at its worst corner
proc delay_count {latency steps} {
  set limit 0
  dict for {corner step} $steps {
    set limit [expr {max($limit, int(ceil(([dict get $::targets $corner] - [dict get $latency $corner]) / $step)) + 1)}]
  }
  set best 0
  set best_error Inf
  for {set count 0} {$count <= $limit} {incr count} {
    set error 0.0
    dict for {corner step} $steps {
      set error [expr {max($error, abs([dict get $::targets $corner] - [dict get $latency $corner] - $count * $step))}]
    }
    if {$error < $best_error - 0.01} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc report_corners {title latencies} {
  foreach corner $::env(CORNERS) {
    set values [dict map {name corners} $latencies {dict get $corners $corner}]
    report_chains "$title at the $corner corner" $values [dict get $::targets $corner]
    set low [tcl::mathfunc::min {*}[dict values $values]]
    set high [tcl::mathfunc::max {*}[dict values $values]]
    puts [format "  spread %.1f ps" [expr {$high - $low}]]
  }
}

# Targets: the latest chain at each corner
set latencies [corner_latencies]
set ::targets {}
foreach corner $::env(CORNERS) {
  dict set ::targets $corner [tcl::mathfunc::max {*}[dict values [dict map {name corners} $latencies {dict get $corners $corner}]]]
}
report_corners "Chain latencies before delays" $latencies

# Delay each chain ahead of its last buffer towards the targets, in rounds.
# Wire delay does not scale with the corner as a buffer's does, so no count
# of delay buffers meets every corner's target at once: each chain takes the
# count with the least error at its worst corner. The first round stops
# short, at nominal steps, and later rounds use the steps that each chain
# showed.
set nominal {}
foreach corner $::env(CORNERS) {
  dict set nominal $corner [dict get {slow 19.0 typical 15.0 fast 12.5} $corner]
}
set heads {}
foreach feed $::clock_feeds {
  lassign $feed kind name last
  dict set heads $name [$last findITerm A]
}
set steps {}
set added {}
set previous {}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {name latency} $latencies {
    if {[dict exists $steps $name]} {
      set count [delay_count $latency [dict get $steps $name]]
    } else {
      set count [expr {int(floor(0.8 * [delay_count $latency $nominal]))}]
    }
    if {$count <= 0} continue
    set head [dict get $heads $name]
    set source [$head getNet]
    lassign [shape_centre [$head getInst]] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [new_cell $delay_master clkdelay_${name}_${round}_$index $x $y]
      [$buffer findITerm A] connect $source
      set source [new_clock_net clkdelay_${name}_${round}_net_$index]
      [$buffer findITerm Y] connect $source
      if {$index == 0} { set first [$buffer findITerm A] }
    }
    $head connect $source
    dict set heads $name $first
    dict set added $name [expr {[dict exists $added $name] ? [dict get $added $name] + $count : $count}]
    dict set previous $name [list $latency $count]
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
  set latencies [corner_latencies]
  dict for {name entry} $previous {
    lassign $entry latency count
    set gained {}
    foreach corner $::env(CORNERS) {
      dict set gained $corner [expr {([dict get $latencies $name $corner] - [dict get $latency $corner]) / $count}]
    }
    if {[tcl::mathfunc::min {*}[dict values $gained]] > 2.0} { dict set steps $name $gained }
  }
  set previous {}
}
set total [tcl::mathop::+ 0 {*}[dict values $added]]
report_corners "Chain latencies after $total delay buffers" $latencies
detailed_placement

# Repair after the tree
source $::env(RATLINE_ROOT)/flow/common/cts_repair.tcl

# Remove the repair's buffer chains, then repair again without buffering
# The setup repair strings rebuffer cells one after another on side
# branches: on the path from m_axis_tready to the port data, eleven BUFx6f
# in a row, each driving the next, added 165 ps. Removing every rebuffer
# cell that sits between two buffers with one load took TNS from -22.3 ns
# to -4.2 ns on that database, and a repair by sizing, pin swaps and
# cloning alone then took it to -3.1 ns. The hold repair that follows puts
# back the delay that hold needs at its endpoints.
source $::env(RATLINE_ROOT)/flow/ratline/rebuffer_chains.tcl
set chain_cells [rebuffer_chain_cells]
puts "Rebuffer chain cells: [llength $chain_cells]"
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup" -verbose
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Delay the paths that the hold repair left short
source $::env(RATLINE_ROOT)/flow/ratline/hold_mend.tcl
if {[mend_hold -placement] > 0} {
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
