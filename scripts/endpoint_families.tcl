# Failing setup paths by register family
#
# Groups the worst path to each endpoint below RATLINE_SLACK_PS (default
# -40) at SS by start and end register, with bit indices folded to [*].
source $::env(RATLINE_ROOT)/scripts/load_level.tcl
read_sdc $::env(RATLINE_ROOT)/constraints/$::env(RATLINE_LEVEL)_func.sdc
estimate_parasitics -placement

# Collect the failing endpoints
set threshold [expr {[info exists ::env(RATLINE_SLACK_PS)] ? $::env(RATLINE_SLACK_PS) : -40}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
puts "endpoints with setup slack below $threshold ps: [llength $paths]"

# Fold bit indices and count by family
proc family {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_.*} $name {} name
  return $name
}
set starts [dict create]
set ends [dict create]
foreach path $paths {
  dict incr starts [family [get_full_name [get_property $path startpoint]]]
  dict incr ends [family [get_full_name [get_property $path endpoint]]]
}

# Print the largest families
foreach {title counts} [list startpoints $starts endpoints $ends] {
  puts "$title:"
  set rows {}
  dict for {name count} $counts {
    lappend rows [list $count $name]
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 39] {
    puts [format "  %6d  %s" {*}$row]
  }
}
