# Placed instances of the whole detector against the specification's size
source $::env(RATLINE_ROOT)/scripts/check_common.tcl

# The requirements estimate about 116,000 placed instances; the plan,
# corrected to the first synthesis counts, about 560,000, with no
# tolerance. Sign-off's size bar allows 1.5 times a level's planned cells,
# so the same ratio holds here against the corrected plan, and the
# estimate's ratio is printed beside it.
set planned 560000
set estimate 116000
set ratio_limit 1.5

# Each level, and the whole with the lane counted four times
set counts [level_counts]
set cells 0
dict for {level count} $counts {
  lassign $count copies level_cells
  puts [format "  %-9s %7d cells%s" $level $level_cells [expr {$copies > 1 ? ", $copies copies" : ""}]]
  incr cells [expr {$copies * $level_cells}]
}

# A partial count that is already over the bar fails too, since the
# missing level can only add to it
set ratio [expr {$cells / double($planned)}]
set detail [format "%d, %.2f times the planned %d (at most %.1f) and %.2f times the estimate %d" \
  $cells $ratio $planned $ratio_limit [expr {$cells / double($estimate)}] $estimate]
if {[dict size $counts] == 3} {
  result "all levels: placed instances" [expr {$ratio <= $ratio_limit}] $detail
} elseif {$ratio > $ratio_limit} {
  result "all levels: placed instances" 0 "at least $detail, some levels not counted"
} else {
  puts "  all levels not counted, since a level has no database"
}

finish
