# Figures of a level after the clock tree
source $::env(RATLINE_ROOT)/scripts/load_level.tcl
set level $::env(RATLINE_LEVEL)
set base $::env(RATLINE_BUILD)/$level
set tag asap7/$level/base

# Constraints with the tree built, so that clocks are propagated and the
# port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(RATLINE_ROOT)/constraints/${level}_func.sdc

# Parasitics: estimated from placement after the tree, else extracted once
# and read into each corner. Guides read back from a file give no match for
# the router's own estimate, so global routing is judged from its log.
set parasitics extracted
if {[info exists ::env(RATLINE_PARASITICS)]} {
  set parasitics $::env(RATLINE_PARASITICS)
}
source $::env(RATLINE_ROOT)/flow/common/rc.tcl
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
    set spef [file join $base final_report.spef]
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    file delete $spef
  }
}

# Timing in functional mode
puts "Timing, functional mode, $parasitics parasitics, clocks propagated"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach corner {slow fast} {
  puts [format "  %-5s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# Cells, flavours and areas; fill, decap and taps apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set flops 0
set buffers 0
set taps 0
set fill 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[regexp {^(SDFH|DFF)} $name]} { incr flops }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]
puts "Cells"
puts [format "  cells %d (flops %d, buffers %d), SLVT %.1f%%; taps %d and fill or decap %d aside" \
  $cells $flops $buffers [expr {100.0 * $slvt / $cells}] $taps $fill]
puts [format "  die %.2f x %.2f um, core %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts [format "  cell area %.0f um2, taps %.0f um2, macro area %.0f um2, utilisation %.1f%%" $cell_area $tap_area $macro_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Global route overflow and the router's violations, from the flow's logs
puts "Routing"
set log [file join $base logs $tag 5_1_grt.log]
if {[file exists $log]} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set lines [regexp -all -inline -line {^Total\s+\d+\s+\d+.*$} $text]
  puts "  global route, resource, demand, usage and overflow (H / V / total):"
  puts "    [lindex $lines end]"
} else {
  puts "  global route log missing: $log"
}
set drc [file join $base reports $tag 5_route_drc.rpt]
if {[file exists $drc]} {
  set handle [open $drc]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  puts "  detailed route: $count violations in $drc"
} else {
  puts "  detailed route report missing: $drc"
}

# Worst paths
puts "Worst setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout} -digits 1
puts "Worst hold endpoints, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -digits 1
puts "Clock skew"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
