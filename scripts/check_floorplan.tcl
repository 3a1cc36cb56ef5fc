# Floorplan and scan checks of a placed level
source $::env(RATLINE_ROOT)/scripts/load_level.tcl
source $::env(RATLINE_ROOT)/flow/common/bands.tcl
source $::env(RATLINE_ROOT)/scripts/check_common.tcl

# Targets of each level: core height over width, top routing layer, and the
# edge and layer of each pin
set targets {
  lane {
    aspect 1.0 top_layer M6 bands 1
    pins {
      west M6 {r_* v_* clk rst_n scan_en scan_in*}
      east M6 {llr_* scan_out*}
    }
  }
  frontend {
    aspect 1.5 top_layer M6 bands 1
    pins {
      west M6 {in_* cfg_* clk rst_n scan_en scan_in*}
      east M6 {r_* v_* ev_* busy scan_out*}
    }
  }
  ratline {
    top_layer M7 bands 0
    pins {
      west M6 {s_axis_* scan_in*}
      north M7 {clk clk_ctrl rst_n rst_ctrl_n scan_en s_axil_*}
      east M6 {m_axis_* scan_out*}
    }
  }
}
set level $::env(RATLINE_LEVEL)
set target [dict get $targets $level]
set aspect_tolerance 0.10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $::env(RATLINE_DB) as $level"

# Flow settings and outline
set top_layer [dict get $target top_layer]
set setting [flow_setting MAX_ROUTING_LAYER]
result "settings: MAX_ROUTING_LAYER" [expr {$setting eq $top_layer}] "$setting, target $top_layer"
set setting [flow_setting SCAN_CHAINS]
result "settings: SCAN_CHAINS" [expr {$setting == 8}] $setting
if {[dict exists $::utilisation_targets $level]} {
  set wanted [dict get $::utilisation_targets $level]
  set setting [flow_setting FLOOR_UTILIZATION]
  result "settings: FLOOR_UTILIZATION" [expr {$setting == $wanted}] "$setting, target $wanted"
  set setting [flow_setting FLOOR_ASPECT]
  result "settings: FLOOR_ASPECT" [expr {abs($setting - [dict get $target aspect]) < 1e-6}] "$setting, target [dict get $target aspect]"

  # Die area within the limits' goal, and the placed utilisation below the
  # ceiling that leaves room for the tree and repairs
  lassign [die_area_goal $level] low high
  set area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
  result "outline: die area" [expr {$area >= $low && $area <= $high}] [format "%.0f um2, goal %s to %s" $area $low $high]
  placed_utilisation_result "outline: placed utilisation" $level [utilisation $block]
  set aspect [expr {[$core dy] / double([$core dx])}]
  set wanted [dict get $target aspect]
  result "outline: height over width" [expr {abs($aspect / $wanted - 1) <= $aspect_tolerance}] \
    [format "%.3f, target %s; die %.2f x %.2f um" $aspect $wanted [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# Macros: orientation, grid, and the pin edge facing open core
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set name [$inst getName]
  result "macro $name: orientation" [expr {$orient in {R0 MX MY}}] $orient

  # Partitions: origins on the band pitch, so that their bands line up,
  # and on the manufacturing grid rather than the rows
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    set pitch [band_pitch]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    result "block $name: on the band pitch" [expr {([$box yMin] - [$die yMin]) % $pitch == 0 && [$box xMin] % $grid == 0}] \
      "at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
    continue
  }
  set on_grid [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0 && ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
  result "macro $name: on the placement grid" $on_grid "at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"

  # The kit's pins are on the cell's left edge, so MY puts them on the right
  # and MX keeps them on the left
  set reach [expr {2 * $dbu}]
  if {$orient eq "MY"} {
    set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set face [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $face x0 y0 x1 y1
  set open [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {$x0 < [$other_box xMax] && $x1 > [$other_box xMin] && $y0 < [$other_box yMax] && $y1 > [$other_box yMin]} {
      set open 0
    }
  }
  result "macro $name: pins face open core" $open [expr {$orient eq "MY" ? "east" : "west"}]
}

# Keep-outs: no row within the halo of a macro
set halo_x [expr {int([flow_setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {int([flow_setting MACRO_ROWS_HALO_Y] * $dbu)}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
        && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      lappend crowded "[$row getName] by [$inst getName]"
    }
  }
}
result "keep-outs: rows clear of macro halos" [expr {![llength $crowded]}] [lrange $crowded 0 3]
set inside 0
set legal [expr {![catch {check_placement}]}]
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_x && [$cell xMax] > [$box xMin] - $halo_x
        && [$cell yMin] < [$box yMax] + $halo_y && [$cell yMax] > [$box yMin] - $halo_y} {
      incr inside
    }
  }
}
if {$legal} {
  result "keep-outs: no cell inside a macro halo" [expr {$inside == 0}] "$inside cells"
} else {
  puts [format "%-44s %s  %s" "keep-outs: no cell inside a macro halo" SKIP "cells not legalised yet"]
}

# Pins: edge, layer and, in partitions, band
set bands [band_boxes]
proc in_band {bands low high} {
  foreach band $bands {
    if {$low >= [lindex $band 0] && $high <= [lindex $band 1]} { return 1 }
  }
  return 0
}
proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {edge layer patterns} [dict get $target pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        set wanted_layer $layer
      }
    }
  }
  if {$side eq "" } {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend misplaced "$name has no side" }
    continue
  }
  incr counted
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box $die]
      if {$edge ne $side} { lappend misplaced "$name on $edge, not $side" }
      if {$layer ne $wanted_layer} { lappend misplaced "$name on $layer" }
      if {[dict get $target bands] && ![in_band $bands [$box yMin] [$box yMax]]} { lappend misplaced "$name outside the bands" }
    }
  }
}
result "pins: edge and layer[expr {[dict get $target bands] ? ", inside a band" : ""}]" [expr {![llength $misplaced]}] "$counted pins [lrange $misplaced 0 4]"

# Bands: blocked on M6 up to the edge stubs, and no partition metal in them
if {[dict get $target bands]} {
set m6 [[ord::get_db_tech] findLayer M6]
set stub [expr {int(1.5 * $dbu)}]
set open_bands 0
foreach band $bands {
  lassign $band low high
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box yMin] <= $low && [$box yMax] >= $high
        && [$box xMin] <= [$die xMin] + $stub && [$box xMax] >= [$die xMax] - $stub} {
      set covered 1
    }
  }
  if {!$covered} { incr open_bands }
}
result "bands: every band blocked on M6" [expr {$open_bands == 0}] "[llength $bands] bands, $open_bands open"
lassign [band_intruders $block $bands $stub] signal special
set intruders [concat $signal $special]
result "bands: no partition metal inside" [expr {![llength $intruders]}] "[llength $intruders] shapes [lrange $intruders 0 2]"
}

# Routing layers: nothing above the level's top layer but the top's supply
set level_top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  set boxes [wire_boxes $net]
  if {$level eq "lane" || $level eq "frontend"} {
    lappend boxes {*}[special_boxes $net]
  }
  foreach box $boxes {
    foreach layer [lindex $box 0] {
      if {[$layer getRoutingLevel] > $level_top} { incr high }
    }
  }
}
result "layers: nothing routed above $top_layer" [expr {$high == 0}] "$high shapes"

# Scan: follow each chain from scan_in through buffers to scan_out
proc passes {inst} {
  regexp {^(BUF|HB|DLL)} [[$inst getMaster] getName]
}
proc next_stops {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {

      # A partition carries its own chain from scan_in to scan_out
      set out [$inst findITerm "scan_out\[$bit\]"]
      if {[$out getNet] ne "NULL"} {
        lappend stops {*}[next_stops [$out getNet]]
      }
    } elseif {[passes $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$out getNet]]
        }
      }
    } elseif {$pin eq "SI"} {
      lappend stops [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend stops [list port [$bterm getName]] }
  }
  return $stops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set seen [dict create]
set tails [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend broken "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $stops 0] kind what
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $what" }
      break
    }
    if {[dict exists $seen [$what getName]]} {
      lappend broken "chain $chain revisits [$what getName]"
      break
    }
    dict set seen [$what getName] $chain
    dict set tails $chain $what
    incr length
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$what getName]"
      break
    }
  }
  lappend lengths $length
}
result "scan: eight chains from scan_in to scan_out" [expr {![llength $broken]}] "lengths $lengths [lrange $broken 0 2]"
result "scan: every scan flop in a chain" [expr {[dict size $seen] == $scan_flops}] "[dict size $seen] of $scan_flops"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "scan: chains balanced" [expr {$spread <= 1 + [tcl::mathfunc::max {*}$lengths] / 100}] "spread $spread"

# No chain ends on a synchroniser's first stage: a flop kept plain for one,
# or one whose D comes from an input pin through buffers alone
proc port_behind {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![passes [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc first_stage {flop} {
  if {[string match [flow_setting SCAN_KEEP_PLAIN] [$flop getName]]} { return 1 }
  set net [[$flop findITerm D] getNet]
  expr {$net ne "NULL" && [port_behind $net] ne ""}
}
set first_stages {}
dict for {chain tail} $tails {
  if {[first_stage $tail]} { lappend first_stages "chain $chain ends on [$tail getName]" }
}
result "scan: no chain ends on a first stage" [expr {![llength $first_stages]}] \
  "[dict size $tails] tails [lrange $first_stages 0 2]"

# Scan enable reaches every SE pin through buffers only
proc driven_by_port {net port} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![passes [$driver getInst]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![driven_by_port $net scan_en]} { incr loose }
}
result "scan: SE pins driven from scan_en" [expr {$loose == 0}] "$loose loose"

finish
