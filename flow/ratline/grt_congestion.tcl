# Top global route: repair on its wires, then route again
source $::env(RATLINE_ROOT)/flow/ratline/touch_limits.tcl
source $::env(RATLINE_ROOT)/flow/ratline/trunk_rc.tcl

# The flow's own repair after global route ends in incremental routes. With
# tiles one wire over at the lanes' west-edge bus pins, an incremental route
# stops with GRT-0116, and with -allow_congestion it drops the routes that
# the next step reads (EST-0005). So the flow's repair is skipped
# (SKIP_INCREMENTAL_REPAIR), and the first incremental call below repairs on
# the global-route parasitics and then routes every net again from scratch.
# The later incremental calls have nothing left to do and are skipped.
#
# Wires that cross a lane in the M6 bands can take no buffer over the lane,
# and placement parasitics underrate them: on run ratline_route3 the top
# read -205 ps after its tree and -482 ps at global route (592 slew
# violations). This repair and a second route took it to -215 ps.
source $::env(RATLINE_ROOT)/flow/ratline/rebuffer_chains.tcl

proc ratline_grt_repair {} {
  set ::clock_tree_built 1
  read_sdc $::env(RATLINE_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # Repair slew and capacitance, then setup and hold
  repair_design_helper
  estimate_parasitics -global_routing
  # Bound the setup repair: on the global-route parasitics each iteration
  # is slow, and on run ratline_route5 it went 2,100 iterations without
  # moving the worst slack (-317 ps, a partition pin's fanout)
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup,buffer" -max_iterations 600 -verbose
  set chain_cells [rebuffer_chain_cells]
  puts "Rebuffer chain cells: [llength $chain_cells]"
  if {[llength $chain_cells]} {
    remove_buffers {*}$chain_cells
  }
  estimate_parasitics -global_routing
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose

  # Route every net again
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  set ::ratline_grt_repaired 0
  proc ::global_route {args} {
    if {"-start_incremental" in $args && !$::ratline_grt_repaired} {
      set ::ratline_grt_repaired 1
      ratline_grt_repair
      return
    }
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "Skipped global_route $args: no net has changed since the last full route"
      return
    }
    ::global_route_stock {*}$args
  }
}
