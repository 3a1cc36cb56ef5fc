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

# Route. A pin left without an access point (DRT-1231) has stopped such a
# route on nets that were not touched (on frontend_eco2, a scan flop's SE
# pin). The named pin's net is then routed again too, and the route run
# once more; after RATLINE_ECO_ROUTE_ATTEMPTS such runs (three unless the
# level sets it) every signal net is routed again from the guides, which
# served on frontend_route4's first ECO. On frontend_eco4 both incremental
# runs stopped in the second search-and-repair iteration, each on another
# untouched scan pin of an unmoved flop (givens5 stage 40 SI, then givens1
# stage 10 SE), about 50 minutes into the run; the front end therefore goes
# to the whole route from the guides at once (0 attempts), which took
# 1 h 18 min on frontend_route5.
set route_args [list -output_drc $::env(RATLINE_ECO_DIR)/eco_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
proc access_point_nets {block} {
  # The stop's pins, from this session's own log
  set handle [open $::env(RATLINE_ECO_LOG)]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [string map {\\ {}} $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 959 "DRT-1231 names pin $pin, which the database does not have"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
set routed 0
set attempts 3
if {[info exists ::env(RATLINE_ECO_ROUTE_ATTEMPTS)]} {
  set attempts $::env(RATLINE_ECO_ROUTE_ATTEMPTS)
}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  flush stdout
  if {![catch {detailed_route {*}$route_args} message]} {
    set routed 1
    break
  }
  flush stdout
  set nets [access_point_nets $block]
  puts "ECO: detailed route stopped ($message), attempt $attempt; routing [dict size $nets] more nets again: [dict keys $nets]"
  if {[dict size $nets] == 0} break
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {!$routed} {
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
