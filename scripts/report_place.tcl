# Placement figures of a level
source $::env(RATLINE_ROOT)/scripts/load_level.tcl
read_sdc $::env(RATLINE_ROOT)/constraints/$::env(RATLINE_LEVEL)_func.sdc
estimate_parasitics -placement

# Timing in functional mode, ideal clocks
puts "Timing, functional mode"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Cells, flavours and areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match {SDFH*} [$master getName]] || [string match {DFF*} [$master getName]]} { incr flops }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]
puts "Cells"
puts [format "  cells %d (flops %d, taps %d aside), SLVT %.1f%%" $cells $flops $taps [expr {100.0 * $slvt / $cells}]]
puts [format "  die %.2f x %.2f um, core %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts [format "  cell area %.0f um2, macro area %.0f um2, utilisation %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Worst setup paths, with their logic depth
puts "Worst setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout} -digits 1
puts "Worst hold endpoints, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
