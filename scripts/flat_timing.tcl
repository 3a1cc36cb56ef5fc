# Flat timing across the hierarchy
#
# One mode and one corner a session. With RATLINE_VIEW=flat the partitions
# come from the final netlists and parasitics that their signoff runs
# wrote, each copy with its own read_spef -path; with RATLINE_VIEW=abstract they come from their
# Liberty views, as the top's own runs time them.
#
# With RATLINE_BOUNDARY set (a file name), the session also lists the worst
# slack through partition pins, for the table of views against flat
# timing (scripts/views_flat_table.py): the views session lists every
# partition data pin, and the flat session times again the pins of the
# views session's list RATLINE_BOUNDARY_FROM, the worst 20 for setup and
# the worst 20 for hold, each by the worst path through the pin.

set root $::env(RATLINE_ROOT)
set build $::env(RATLINE_BUILD)
set mode $::env(RATLINE_MODE)
set corner $::env(RATLINE_CORNER)
set view $::env(RATLINE_VIEW)
set platform /opt/orfs/flow/platforms/asap7
catch {source $platform/liberty_suppressions.tcl}

# Each level's netlist and parasitics as its signoff run wrote them
set signoff_out [expr {[info exists ::env(RATLINE_SIGNOFF_OUT)] ? $::env(RATLINE_SIGNOFF_OUT) : "$build/signoff"}]
proc signoff_file {level relative} {
  set path $::signoff_out/$level/$relative
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}
set spef_corner [dict get {slow SS fast FF} $corner]

# Load the corner's libraries
source $root/flow/common/corner_libraries.tcl
read_corner_libraries [dict get {slow SS fast FF} $corner]

# Read the netlists
set partitions {u_frontend frontend u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane}
if {$view eq "flat"} {
  read_verilog [signoff_file frontend layout/final.v]
  read_verilog [signoff_file lane layout/final.v]
} else {
  foreach level {frontend lane} {
    read_liberty $build/$level/abstract/${level}_$corner.lib
  }
}
read_verilog [signoff_file ratline layout/final.v]
link_design ratline
puts "flat_timing: linked ratline ($view, $mode, $corner), [llength [get_cells -hierarchical *]] instances"

# Read the parasitics
read_spef [signoff_file ratline parasitics/$spef_corner.spef]
if {$view eq "flat"} {
  foreach {instance level} $partitions {
    read_spef -path $instance [signoff_file $level parasitics/$spef_corner.spef]
  }
}

# Constrain the mode with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/ratline_$mode.sdc
set_propagated_clock [all_clocks]

# Report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
puts [format "flat_timing: %s %s %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" \
  $view $mode $corner $setup $setup_tns $hold $hold_tns]

# Worst slack through partition pins
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "-" }
  return [format %.1f $value]
}
if {[info exists ::env(RATLINE_BOUNDARY)]} {
  set handle [open $::env(RATLINE_BOUNDARY) w]
  puts $handle "# pin setup_slack_ps hold_slack_ps ($view, $mode, $corner)"
  if {$view eq "abstract"} {
    foreach {instance level} $partitions {
      foreach pin [get_pins $instance/*] {
        if {[get_property $pin is_clock]} continue
        set name [get_full_name $pin]
        if {[string match */clk $name] || [string match */clk_ctrl $name]} continue
        puts $handle [list $name [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
      }
    }
  } else {
    set source [open $::env(RATLINE_BOUNDARY_FROM)]
    set rows {}
    foreach line [split [read $source] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[llength $line] != 3} { error "unparsed line in $::env(RATLINE_BOUNDARY_FROM): $line" }
      lappend rows $line
    }
    close $source
    set chosen {}
    foreach {index count} {1 20 2 20} {
      set timed [lmap row $rows {expr {[lindex $row $index] eq "-" ? [continue] : $row}}]
      foreach row [lrange [lsort -real -index $index $timed] 0 [expr {$count - 1}]] {
        if {[lindex $row 0] ni $chosen} { lappend chosen [lindex $row 0] }
      }
    }
    foreach name $chosen {
      set pin [get_pins $name]
      set figures {}
      foreach delay {max min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        lappend figures [expr {[llength $paths] ? [slack_text [get_property [lindex $paths 0] slack]] : "-"}]
      }
      puts $handle [list $name {*}$figures]
    }
  }
  close $handle
  puts "flat_timing: boundary slacks in $::env(RATLINE_BOUNDARY)"
}
