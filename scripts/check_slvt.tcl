# SLVT share of the cells, by level and over the whole detector
source $::env(RATLINE_ROOT)/scripts/check_common.tcl
set limit 35.0

# Each level, and the whole with the lane counted four times
set counts [level_counts]
set cells 0
set slvt 0
dict for {level count} $counts {
  lassign $count copies level_cells level_slvt
  set share [expr {100.0 * $level_slvt / max($level_cells, 1)}]
  result "$level: SLVT share" [expr {$level_cells > 0 && $share <= $limit}] \
    [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $level_slvt $level_cells $limit]
  incr cells [expr {$copies * $level_cells}]
  incr slvt [expr {$copies * $level_slvt}]
}
if {[dict size $counts] == 3} {
  set share [expr {100.0 * $slvt / $cells}]
  result "all levels: SLVT share" [expr {$share <= $limit}] \
    [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $cells $limit]
} else {
  puts "  all levels not counted, since a level has no database"
}

finish
