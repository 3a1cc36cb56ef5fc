# ECO on the routed database, second part: the detailed route
#
# Reads eco_grt.odb of eco.tcl, routes in detail the nets that it left
# without wires, writes the ECO variant's 6_1_fill.odb and reports the
# timing on the extracted wires.

set level $::env(RATLINE_LEVEL)
set ::env(RATLINE_DB) $::env(RATLINE_ECO_DIR)/eco_grt.odb
source $::env(RATLINE_ROOT)/scripts/load_level.tcl
source $::env(RATLINE_ROOT)/flow/common/rc.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RATLINE_ROOT)/constraints/${level}_flow.sdc
set_routing_layers -signal M2-$::env(RATLINE_MAX_LAYER) -clock M2-$::env(RATLINE_MAX_LAYER)

# Route the nets that eco.tcl left without wires, or with
# RATLINE_ECO_ROUTE_ATTEMPTS = 0 (the front end) every signal net again
# from the guides.
#
# A stopped route (DRT-1231, a pin without access point on an untouched
# flop) is not routed again in this session. A second detailed_route here
# keeps the first one's markers: the whole routes after frontend_eco2's
# and B0 round b0_b's stops ended all 64 iterations on the 577 and 546
# markers of the stopped runs, while the same whole route in a new session
# (frontend_eco5) ended with none.
set route_args [list -output_drc $::env(RATLINE_ECO_DIR)/eco_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
set incremental 1
if {[info exists ::env(RATLINE_ECO_ROUTE_ATTEMPTS)] && $::env(RATLINE_ECO_ROUTE_ATTEMPTS) == 0} {
  set incremental 0
}
if {$incremental} {
  flush stdout
  if {[catch {detailed_route {*}$route_args} message]} {
    utl::error FLW 960 "detailed route stopped ($message); route every signal net again in a new session (RATLINE_ECO_ROUTE_ATTEMPTS=0)"
  }
} else {
  puts "ECO: routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# Write the routed database before extraction reorders its wires, and
# stop if a wire was reordered already
set ordered 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net isWireOrdered]} {
    incr ordered
  }
}
if {$ordered > 0} {
  utl::error FLW 958 "$ordered nets have wires reordered by extraction"
}
write_db $::env(RATLINE_ECO_DIR)/6_1_fill.odb
puts "ECO: routed database written"

# Report against the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
write_spef $::env(RATLINE_ECO_DIR)/after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RATLINE_ECO_DIR)/after.spef
}
puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_tns
