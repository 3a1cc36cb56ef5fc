# B0 readiness timing

set root $::env(RATLINE_ROOT)
set level $::env(RATLINE_LEVEL)
set database $::env(RATLINE_DB)
set spef [expr {[info exists ::env(RATLINE_SPEF)] ? $::env(RATLINE_SPEF) : "[file rootname $database].spef"}]
set sdc [expr {[info exists ::env(RATLINE_SDC)] ? $::env(RATLINE_SDC) : "$root/constraints/${level}_func_b0.sdc"}]
set out [expr {[info exists ::env(RATLINE_STA_OUT)] ? $::env(RATLINE_STA_OUT) : ""}]
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    error "b0_sta: missing $file"
  }
}
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
source $root/scripts/check_common.tcl

# Load the slow corner, and the partitions' slow views at the top
source $root/flow/common/corner_libraries.tcl
read_corner_libraries SS
if {$level eq "ratline"} {
  set build [expr {[info exists ::env(RATLINE_BUILD)] ? $::env(RATLINE_BUILD) : "$root/build"}]
  foreach part {lane frontend} {
    set view $build/$part/abstract/${part}_slow.lib
    if {![file exists $view]} {
      error "b0_sta: missing $view"
    }
    read_liberty $view
    puts "b0_sta: view $view"
  }
}
read_db $database
puts "b0_sta: database $database"

# Read the routed level's extraction
read_spef $spef
puts "b0_sta: parasitics $spef"

# Constrain with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "b0_sta: constraints $sdc"
foreach clock [all_clocks] {
  puts [format "b0_sta: clock %s period %.1f ps" [get_full_name $clock] [get_property $clock period]]
}

# Collect the failing setup endpoints, one path each
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set endpoints [dict create]
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $end slack]
  if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
    dict set endpoints $name [list $pin $slack]
  }
}
set violations [sta::endpoint_violation_count max]

# Walk the fan-in cones of the failing endpoints back to registers, macros
# and ports
set cone_cells [dict create]
set start_registers [dict create]
set pins {}
dict for {name entry} $endpoints {
  lappend pins [lindex $entry 0]
}
proc add_instance {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL"} return
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  if {[$master isBlock]} return
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    dict set ::start_registers $name [$master getName]
  } else {
    dict set ::cone_cells $name [$master getName]
  }
}
if {[llength $pins] > 0} {
  foreach inst [get_fanin -to $pins -flat -only_cells] {
    add_instance $inst
  }

  # The cone stops short of the registers that launch into it
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    add_instance [get_cells -of_objects $pin]
  }
}
set cone_slvt 0
dict for {name master} $cone_cells {
  if {[string match *_ASAP7_75t_SL $master]} { incr cone_slvt }
}

# Write the endpoints and the cone cells for the ECO round
if {$out ne ""} {
  file mkdir $out
  set handle [open $out/${level}_endpoints.txt w]
  puts $handle "# endpoint slack_ps"
  dict for {name entry} $endpoints {
    puts $handle [format "%s %.1f" $name [lindex $entry 1]]
  }
  close $handle
  set handle [open $out/${level}_cone.txt w]
  puts $handle "# instance master kind"
  dict for {name master} $cone_cells {
    puts $handle "$name $master cell"
  }
  dict for {name master} $start_registers {
    puts $handle "$name $master register"
  }
  close $handle
  puts "b0_sta: wrote $out/${level}_endpoints.txt and $out/${level}_cone.txt"
}

# Report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
lassign [cell_counts [ord::get_db_block]] cells slvt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "b0_sta: %s failing endpoints %d (timer %d)" $level [dict size $endpoints] $violations]
puts [format "b0_sta: %s setup WNS %.1f ps TNS %.1f ps" $level $setup $tns]
puts [format "b0_sta: %s cone instances %d: %d cells (%d SLVT) and %d registers that launch into them" $level \
  [expr {[dict size $cone_cells] + [dict size $start_registers]}] [dict size $cone_cells] $cone_slvt [dict size $start_registers]]
puts [format "b0_sta: %s SLVT share %.2f%% (%d of %d cells)" $level [expr {100.0 * $slvt / max($cells, 1)}] $slvt $cells]
puts [format "b0_sta: %s summary endpoints %d wns_ps %.1f tns_ps %.1f cone_cells %d start_registers %d slvt_pct %.2f cells %d" \
  $level [dict size $endpoints] $setup $tns [dict size $cone_cells] [dict size $start_registers] [expr {100.0 * $slvt / max($cells, 1)}] $cells]
if {[dict size $endpoints] != $violations} {
  error "b0_sta: $violations endpoints miss by the timer, [dict size $endpoints] found by path"
}
