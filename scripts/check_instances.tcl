# Placed instances of the whole detector against the specification's size
source $::env(RATLINE_ROOT)/scripts/check_common.tcl

# The specification gives about 116,000 and no tolerance. Sign-off's size
# bar allows 1.5 times a level's planned cells, so the same ratio holds here.
set planned 116000
set ratio_limit 1.5

# Each level, and the whole with the lane counted four times
set counts [level_counts]
set cells 0
dict for {level count} $counts {
  lassign $count copies level_cells
  puts [format "  %-9s %7d cells%s" $level $level_cells [expr {$copies > 1 ? ", $copies copies" : ""}]]
  incr cells [expr {$copies * $level_cells}]
}
if {[dict size $counts] == 3} {
  set ratio [expr {$cells / double($planned)}]
  result "all levels: placed instances" [expr {$ratio <= $ratio_limit}] \
    [format "%d, %.2f times the planned %d (at most %.1f)" $cells $ratio $planned $ratio_limit]
} else {
  result "all levels: placed instances" 0 "not counted, since a level has no database"
}

finish
