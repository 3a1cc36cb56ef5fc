# ECO on the routed database, first part: the edits and the global route
#
# Slew and capacitance are repaired, and setup where RATLINE_ECO_SETUP is 1.
# Hold buffers go in against extracted wires at both corners, only the new
# and resized cells are legalised, and only their nets are routed again.
# This part ends with the globally routed eco_grt.odb; eco_detail.tcl
# routes it in detail and writes the ECO variant's 6_1_fill.odb, from which
# the flow's final report and GDS steps go on.

source $::env(RATLINE_ROOT)/flow/common/eco_nets.tcl
set level $::env(RATLINE_LEVEL)
set platform /opt/orfs/flow/platforms/asap7
source $::env(RATLINE_ROOT)/scripts/load_level.tcl
source $::env(RATLINE_ROOT)/flow/common/rc.tcl
set block [ord::get_db_block]

# Constrain with the tree built; the flow SDC leaves scan_en free, so
# shift paths are timed too
set ::clock_tree_built 1
read_sdc $::env(RATLINE_ROOT)/constraints/${level}_flow.sdc

# Annotate both corners with the flow's own extraction, read back: an
# extract_parasitics here would reorder every wire in place and drop the
# router's patch rectangles, and the kept wires would then break corner
# spacing and V1 enclosure. eco_detail.tcl extracts the written result.
define_process_corner -ext_model_index 0 X
proc annotate {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(RATLINE_DB)].spef
  }
}

# Take the fillers out, and note their masters for the refill
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    set name [$master getName]
    if {[lsearch -exact $fillers $name] < 0} {
      lappend fillers $name
    }
  }
}
remove_fillers

# Route globally from the wires as they stand
set_routing_layers -signal M2-$::env(RATLINE_MAX_LAYER) -clock M2-$::env(RATLINE_MAX_LAYER)
source $::env(RATLINE_FASTROUTE)
global_route -start_incremental

# Nets that the ECO makes or changes have no extracted wires: they are
# estimated from placement (Steiner trees over the layers' RC), and every
# other net keeps the flow's extraction. This follows the global route's
# start, since an estimate made before it leaves the resizer with an
# inconsistent state (EST-0104). Without an estimate the resizer
# reads new nets by wire-load model (EST-0027), which on ratline_route7 put
# an HB1xp67 at the head of a 117 fF wire over a lane (2.3 ns of slew). An
# estimate from the global route breaks on nets whose incremental routes
# miss a pin (RSZ-0074).
estimate_parasitics -placement
annotate
puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell and its master, so that legalisation can later move
# only new and resized cells
set old_names [dict create]
set old_masters [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_places [$inst getName] [$inst getLocation]
}

# Upsize the drivers of clock nets whose sinks' slew at SS exceeds the
# limit. Sign-off holds clock pins to 60 ps at the typical corner, which is
# faster, so the slow corner's figure leaves margin.
set clock_slew_limit $::env(RATLINE_ECO_CLOCK_SLEW)
# The next size of each clock driver, in its own flavour: the lane's tree
# and clock gates are SLVT (flow/lane/route.mk, flow/lane/cts_prepare.tcl),
# and on lane_route5 all 39 drivers over the limit were BUFx12 SLVT, which
# a map of LVT cells alone left as they were (FLW-0944)
set larger {}
foreach flavour {L SL} {
  foreach {from to} {BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4} {
    dict set larger ${from}_ASAP7_75t_$flavour ${to}_ASAP7_75t_$flavour
  }
}
set upsized [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[dict exists $upsized $name]} continue
  if {![dict exists $larger $master]} {
    utl::warn FLW 944 "[get_full_name $pin] sees [get_property $pin slew_max] ps from $master, which has no larger size here"
    continue
  }
  replace_cell $inst [dict get $larger $master]
  dict set upsized $name $master
  puts "ECO: $name from $master to [dict get $larger $master] for [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps"
}
puts "ECO: [dict size $upsized] clock drivers upsized"

# A clock pin that is still over the limit hangs at the end of a long
# branch wire (on frontend_route4, a flop 92 um from its tree buffer read
# 96 ps at TT after the upsizing): give it a leaf buffer of its own beside it
set dbu [$block getDbUnitsPerMicron]
set leaves 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set sink [$iterm getInst]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$sink getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  if {abs($x - $dx) + abs($y - $dy) < 20 * $dbu} continue
  # The leaf buffer takes its driver's flavour, so that an SLVT tree's
  # branch gains no LVT delay
  set driver_master [[[$driver getInst] getMaster] getName]
  set flavour [expr {[string match *_ASAP7_75t_SL $driver_master] ? "SL" : "L"}]
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavour]
  set buffer [odb::dbInst_create $block $leaf_master eco_clock_leaf_$leaves]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block eco_clock_leaf_net_$leaves]
  $leaf_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  puts "ECO: leaf buffer for [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps, [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}] um from [[$driver getInst] getName]"
  incr leaves
}
global_connect
puts "ECO: $leaves clock leaf buffers"

# The leaf buffers went in through the database, past the resizer, which
# then stops on its parasitics (EST-0104, lane_route2): estimate again and
# read the flow's extraction back over the nets that it has
if {$leaves > 0} {
  estimate_parasitics -placement
  annotate
}

# Keep every signal net that runs over a partition as the flow routed it,
# with its driver. No buffer can stand over a partition: on ratline_route7
# the ECO's repair_design split such nets (place8279 to wire8296, 182 um
# over u_lane1, and the one into _06701_/A2), legalisation put each new
# buffer back beside its driver, and the rerouted nets took detours of
# 70 to 122 fF and 10 kohm where the flow's routes had 45 fF and 4 kohm
# (2.1 ns of slew, -601.6 ps after the detailed route, run ratline_eco).
# A net runs over a partition when the box of its pins overlaps the
# partition's box, less 2 um at each edge for the partition's own pins.
# Long nets are kept too: on ratline_route8 the ECO split nets that run
# 183 um along the 5.76 um gap between u_lane1 and u_lane3, whose boxes
# miss both lanes, and the rerouted nets again doubled (33 to 69 fF, 14 to
# 111 pieces; run ratline_eco2). A net is long when the half perimeter of
# its pins' box exceeds RATLINE_ECO_LONG_NET um (100 by default).
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set edge [expr {2 * $dbu}]
    lappend partition_boxes [list [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
      [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
  }
}
set long_net [expr {([info exists ::env(RATLINE_ECO_LONG_NET)] ? $::env(RATLINE_ECO_LONG_NET) : 100) * $dbu}]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} continue
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set keep [expr {($x1 - $x0) + ($y1 - $y0) > $long_net}]
  foreach box $partition_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      set keep 1
      break
    }
  }
  if {$keep} {
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      [$driver getInst] setDoNotTouch 1
    }
    lappend kept_nets $net
  }
}
puts "ECO: [llength $kept_nets] signal nets over a partition or long kept as routed, with their drivers"

# Repair slew and capacitance on the extracted wires, since signoff's
# electrical check holds every pin to the Liberty limits and nothing after
# the global route repaired them. It runs before any cell is locked: a
# locked cell is fixed for the resizer, and on frontend_route4's first ECO
# it resized nothing.
repair_design -slew_margin 5 -cap_margin 5 -verbose

# Repair setup on the extracted wires while every cell may still be
# resized. Buffer removal and gate cloning stay off: on lane_route2 the
# incremental global route stopped (GRT-0703, no segment to a pin) right
# after the repair's third buffer removal. Pin swaps stay off too: on
# lane_route3 a swap on a gate of a kept net stopped the repair (ODB-0372,
# after 1,500 iterations).
if {[info exists ::env(RATLINE_ECO_SETUP)] && $::env(RATLINE_ECO_SETUP)} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
  puts "ECO: after setup repair"
  report_worst_slack -max
  report_tns
}

# Lock every cell that is neither new nor resized, so that legalisation
# moves only those
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_masters $name]} continue
  if {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "ECO: $resized cells resized, [llength $locked] locked"

# Legalise the new and resized cells, then repair slew again: a buffer
# that repair_design put over a hard macro moves up to 90 um to a legal site
# (ratline_route7), which lengthens its wires
detailed_placement

# Estimate the moved cells' nets again, and read the flow's extraction back
# over the rest: without it the second repair_design stopped with RSZ-0074
# (no global route to a pin, run ratline_eco3's first try)
estimate_parasitics -placement
annotate
repair_design -slew_margin 5 -cap_margin 5 -verbose
puts "ECO: after legalisation and slew repair"
report_worst_slack -max
report_tns

# The kept nets and their drivers are free again for hold repair, which
# puts its buffers beside the loads; on a kept net it stopped with RSZ-3009
# (insert_buffer with no loads, on ratline_route8)
foreach net $kept_nets {
  $net setDoNotTouch 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 0
  }
}

# Repair hold to the margin, with setup held at its own
repair_timing -hold -hold_margin $::env(RATLINE_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
puts "ECO: after hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold buffers cost setup where a path misses both (lane_eco3's first
# stage: -6.6 ps after the setup repair, -16.3 ps after 1,198 hold
# buffers). Swap cells on the paths that fail again to SLVT, which keeps
# every footprint, so nothing moves and the hold repair's work stands.
if {[info exists ::env(RATLINE_ECO_SETUP)] && $::env(RATLINE_ECO_SETUP)} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
  puts "ECO: after the second setup repair (Vt swaps)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  # A faster cell shortens hold paths too: repair them again
  repair_timing -hold -hold_margin $::env(RATLINE_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
  puts "ECO: after the second hold repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    lappend added $inst
  }
}
puts "ECO: [llength $added] cells added"
set rerouted_kept 0
foreach net $kept_nets {
  foreach iterm [$net getITerms] {
    if {![dict exists $old_names [[$iterm getInst] getName]]} {
      incr rerouted_kept
      break
    }
  }
}
puts "ECO: $rerouted_kept kept nets have a hold buffer and are routed again"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets of every new, resized or moved cell, and keep the rest
puts "ECO: [unroute_touched_nets $old_places $old_masters] nets to route again"
global_route -end_incremental

# Refill the rows before routing, as the flow does
filler_placement $fillers
global_connect
check_placement

# Write the globally routed database, with the timing that the placement
# estimates of the new nets give
write_db $::env(RATLINE_ECO_DIR)/eco_grt.odb
puts "ECO: global route written"
report_worst_slack -max
report_worst_slack -min
report_tns
