# B0 timing round on a copy of a routed level
source $::env(RATLINE_ROOT)/flow/common/eco_nets.tcl

set root $::env(RATLINE_ROOT)
set level $::env(RATLINE_LEVEL)
set input [file normalize $::env(RATLINE_DB)]
set out [file normalize $::env(RATLINE_B0_DIR)]
set spef [expr {[info exists ::env(RATLINE_SPEF)] ? $::env(RATLINE_SPEF) : "[file rootname $input].spef"}]
set cone_file $::env(RATLINE_CONE)
set size [expr {[info exists ::env(RATLINE_B0_SIZE)] && $::env(RATLINE_B0_SIZE)}]
# Clock buffers that the round resizes, as pairs of instance and master
# (RATLINE_B0_RESIZE); each stands under [frozen] except in the level's B0
# configuration, with its reason
set resize [expr {[info exists ::env(RATLINE_B0_RESIZE)] ? $::env(RATLINE_B0_RESIZE) : ""}]
if {[llength $resize] % 2} {
  error "b0_round: RATLINE_B0_RESIZE wants pairs of instance and master: $resize"
}
set slvt_limit 35.0

# Refuse a round that would write into the folder it reads, or into a base
# results folder: A0's database is the start of every round's frozen check
if {$out eq [file dirname $input] || [file tail $out] eq "base"} {
  error "b0_round: will not write into $out"
}
foreach file [list $input $spef $cone_file] {
  if {![file exists $file]} {
    error "b0_round: missing $file"
  }
}
file mkdir $out

# Load both corners and the B0 flow constraints
source $root/scripts/load_level.tcl
source $root/flow/common/rc.tcl
source $root/scripts/check_common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_flow_b0.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
if {[info exists ::env(RATLINE_DONT_USE)]} {
  set_dont_use $::env(RATLINE_DONT_USE)
}
puts "b0_round: $level from $input"

# Read the cone cells of the failing endpoints (scripts/b0_sta.tcl)
set cone [dict create]
set handle [open $cone_file]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "b0_round: unparsed line in $cone_file: $line"
  }
  dict set cone [lindex $line 0] 1
}
close $handle
puts "b0_round: [dict size $cone] instances in the cones"

# Note every cell's master and place
set old_masters [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_places [$inst getName] [$inst getLocation]
}

# Leave every cell outside the cones alone, and the clock tree inside them:
# a cell that drives a clock net, a clock gate among them, belongs to the
# tree
set free 0
set guarded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[master_kind $master] ne "cell"} continue
  set touch [dict exists $cone [$inst getName]]
  if {[string match ICG* [$master getName]]} {
    set touch 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set touch 0
    }
  }
  if {$touch} {
    $inst setDoNotTouch 0
    incr free
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend guarded $inst
  }
}
puts "b0_round: $free cells may change"

proc report_state {label} {
  lassign [cell_counts [ord::get_db_block]] cells slvt
  puts [format "b0_round: %s, setup WNS %.1f ps TNS %.1f ps on %d endpoints, hold WNS %.1f ps, SLVT %.2f%%" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {100.0 * $slvt / $cells}]]
}
report_state before
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Note the fillers, which sizing takes out
set fillers {}
if {$size || $resize ne ""} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
      lappend fillers [$master getName]
    }
  }
  remove_fillers
}

# Start the incremental route from the wires as they stand, even for swaps
# alone: the global router's database callback stops the session on the
# first swapMaster (signal 11 in GlobalRouter::addDirtyNet) unless the
# router is set up
set_routing_layers -signal M2-$::env(RATLINE_MAX_LAYER) -clock M2-$::env(RATLINE_MAX_LAYER)
source $::env(RATLINE_FASTROUTE)
global_route -start_incremental

# Resize the listed clock buffers first, at their places
foreach {name master} $resize {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
    error "b0_round: cannot resize $name to $master"
  }
  set from [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] $master
  puts "b0_round: $name resized from $from to $master"
}
if {$resize ne ""} {
  report_state "after the clock buffer resizes"
}

# Swap cells on the failing paths to SLVT first. The flavours share their
# layout, so no cell moves.
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
report_state "after SLVT swaps"

# Swap the failing endpoints' registers to SLVT too. The Vt swap leaves
# registers alone, and round b0_b's last miss (-2.2 ps) ran through SLVT
# cells alone into an LVT flop with 23.8 ps of setup time.
set registers {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  if {![regexp {^((SDFH|DFF)\S+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
  $inst setDoNotTouch 0
  replace_cell $cell ${base}_ASAP7_75t_SL
  lappend registers [$inst getName]
}
puts "b0_round: [llength $registers] failing endpoints' registers to SLVT"
report_state "after register swaps"

# Take back each swap whose cell now carries a hold miss at FF worse than
# the level had before
proc changed_cells {} {
  set changed {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    if {[dict get $::old_masters [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend changed $cell
    }
  }
  return $changed
}
set reverted 0
foreach cell [changed_cells] {
  set worst ""
  set direction [expr {[lsearch -exact $registers [[sta::sta_to_db_inst $cell] getName]] >= 0 ? "input" : "output"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < 0 && $worst < $hold_before} {
    replace_cell $cell [dict get $old_masters [[sta::sta_to_db_inst $cell] getName]]
    incr reverted
  }
}
puts "b0_round: $reverted swaps taken back for hold"
report_state "after hold"

# Size up where the swaps left paths failing (RATLINE_B0_SIZE=1)
if {$size} {
  repair_timing -setup -setup_margin 0 -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_last_gasp -verbose
  report_state "after sizing"
}

# Count the changes
set swapped 0
set sized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name]} {
    error "b0_round: $name is new, and a round adds no cells"
  }
  set old [[ord::get_db] findMaster [dict get $old_masters $name]]
  if {$old eq [$inst getMaster]} continue
  if {[$old getWidth] == [[$inst getMaster] getWidth]} {
    incr swapped
  } else {
    lappend sized $inst
  }
}
lassign [cell_counts $block] cells slvt
set share [expr {100.0 * $slvt / $cells}]
puts [format "b0_round: %d cells swapped in place, %d sized, SLVT %.2f%% (%d of %d cells, limit %.0f%%)" \
  $swapped [llength $sized] $share $slvt $cells $slvt_limit]
if {$share > $slvt_limit} {
  error "b0_round: SLVT share over $slvt_limit%"
}
if {[info exists ::env(RATLINE_B0_BUDGET)] && $swapped + [llength $sized] > $::env(RATLINE_B0_BUDGET)} {
  error "b0_round: [expr {$swapped + [llength $sized]}] cells changed, over the round's budget of $::env(RATLINE_B0_BUDGET)"
}

# List the swaps, and with no sizing apply them to a fresh read of the
# input (eco/b0_apply.tcl), which keeps every wire
set handle [open $out/swaps.txt w]
puts $handle "# instance old_master new_master"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [dict get $old_masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new && [lsearch -exact $sized $inst] < 0} {
    puts $handle [list $name $old $new]
  }
}
close $handle
if {!$size && [llength $sized] == 0} {
  source $root/eco/b0_apply.tcl
  apply_swaps $input $out
  exit
}

# Legalise the sized cells with every other cell locked, take the wires
# off their nets and route those globally. flow/common/eco_detail.tcl
# routes them in detail from eco_grt.odb.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $sized $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "b0_round: [unroute_touched_nets $old_places $old_masters] nets to route again"
global_route -end_incremental
filler_placement $fillers
global_connect
check_placement

# Clear the session's dont_touch guards, which write_db would keep
foreach inst $guarded {
  $inst setDoNotTouch 0
}
write_db $out/eco_grt.odb
puts "b0_round: wrote $out/eco_grt.odb"
