# Lane, before global route

# Swap the failing paths to SLVT
# The flow's repair gives up (RSZ-0062) with most cells on the failing
# paths still LVT: 5,932 of 8,455 on the 2,615 failing endpoints of run
# lane_route3. Every LVT cell on a path under the margin is swapped, in
# three passes since each pass moves the worst paths, ahead of the global
# route's own repair, which then sizes and repairs hold on routed wires.
# The swaps leave their nets' estimates stale, and the route's repair_design
# then stopped on EST-0104 (run lane_route5), so the pass ends with a fresh
# estimate of every net.
# repair_timing with Vt swaps alone took an hour for 1,700 swaps on
# lane_route3's global route database; these passes swapped 10,303, 2,058
# and 888 cells there in 157 s (placement wires), SLVT 13.1% to 23.8%,
# setup -45.5 to -15.8 ps. Run after the global route instead, the swaps
# left the estimated parasitics stale: the timing did not move and the
# incremental route stopped on EST-0104.
estimate_parasitics -placement
set db [ord::get_db]
set margin $::env(SETUP_SLACK_MARGIN)
for {set pass 1} {$pass <= 3} {incr pass} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_75t_L$} $master -> base]} continue
      set twin [$db findMaster ${base}_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  utl::info FLW 978 "Vt pass $pass: $swapped cells to SLVT, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  if {$swapped == 0} break
}
estimate_parasitics -placement
