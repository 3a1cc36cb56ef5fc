# Shared procedures of the check scripts

set ::failures 0

# Print one item and count the misses
proc result {name ok detail} {
  puts [format "%-44s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Close the report with the count that scripts/open_checks.sh reads
proc finish {} {
  puts "$::failures failures"
  exit [expr {$::failures ? 1 : 0}]
}

# Read one level's database into a database of its own, or fail its item
# when the file is missing
proc open_level {level variable} {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$file eq "" || ![file exists $file]} {
    result "$level: database" 0 "none given or found ($variable '$file')"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  puts "Reading $file as $level"
  return [[$db getChip] getBlock]
}

# Kind of a master: macro (SRAM or partition), tap, fill (filler and
# decap, which the kit marks as spacers), or cell
proc master_kind {master} {
  if {[$master isBlock]} { return macro }
  switch -glob [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return fill }
    default { return cell }
  }
}

# Cells of a block, and how many of them are SLVT; macros, taps and fill aside
proc cell_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_kind $master] ne "cell"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Cells of every level's database, as level {copies cells slvt}; a level
# without a database is left out, and its item fails
proc level_counts {} {
  set counts {}
  foreach {level variable copies} {lane RATLINE_LANE_DB 4 frontend RATLINE_FRONTEND_DB 1 ratline RATLINE_TOP_DB 1} {
    set block [open_level $level $variable]
    if {$block eq ""} continue
    dict set counts $level [list $copies {*}[cell_counts $block]]
  }
  return $counts
}

# Utilisation targets of the partitions, on the routed database, within
# two points either way. At global placement the tree, the scan and the
# repairs are still to come: from detailed placement to routing the lane
# grew by 7.6% (run lane_route2) and the front end by 4.2% (run
# frontend_route4), so a placed partition may hold at most its routed
# ceiling over that growth.
set ::utilisation_targets {lane 48 frontend 52}
set ::utilisation_below 2.0
set ::utilisation_above 2.0
set ::placed_growth {lane 1.076 frontend 1.042}

# A partition's die area range, from the goal in its limits
proc die_area_goal {level} {
  set file [open $::env(RATLINE_ROOT)/signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp {figure = "die_area_um2"\s+min = ([0-9.]+)\s+max = ([0-9.]+)} $text -> low high]} {
    error "no die_area_um2 goal in signoff/$level.limits.toml"
  }
  list $low $high
}

# Cells, taps and macros over the core, in percent
proc utilisation {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_kind $master] eq "fill"} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

proc utilisation_result {name level measured} {
  set wanted [dict get $::utilisation_targets $level]
  result $name [expr {$measured >= $wanted - $::utilisation_below && $measured <= $wanted + $::utilisation_above}] \
    [format "%.1f%%, target %s%% -%.0f +%.0f" $measured $wanted $::utilisation_below $::utilisation_above]
}

proc placed_utilisation_result {name level measured} {
  set ceiling [expr {([dict get $::utilisation_targets $level] + $::utilisation_above) / [dict get $::placed_growth $level]}]
  result $name [expr {$measured <= $ceiling}] [format "%.1f%%, at most %.1f%% before the tree and repairs" $measured $ceiling]
}

# Shapes of a net's signal wires or special wires, each as {layers xMin
# yMin xMax yMax}, where a via gives both of its metal layers
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      lappend boxes [shape_entry [$step cget -shape]]
    }
  }
  return $boxes
}

proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend boxes [shape_entry $box]
    }
  }
  return $boxes
}

# A via of a special wire may be the block's own rather than the kit's
proc shape_entry {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [expr {[string match *dbSBox $shape] ? [$shape getBlockVia] : [$shape getVia]}]
    }
    set layers [list [$via getBottomLayer] [$via getTopLayer]]
  } else {
    set layers [list [$shape getTechLayer]]
  }
  list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# M6 shapes of a block inside the bands {y_low y_high}, as two lists of
# places (signal wires, special wires). A signal wire may enter a
# band within the stub at either edge, where the pins are.
proc band_intruders {block bands stub} {
  set m6 [[$block getTech] findLayer M6]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set inner_low [expr {[$die xMin] + $stub}]
  set inner_high [expr {[$die xMax] - $stub}]
  set signal {}
  set special {}
  foreach net [$block getNets] {
    foreach box [special_boxes $net] {
      lassign $box layers x0 y0 x1 y1
      if {$m6 in $layers && [in_bands $bands $y0 $y1]} {
        lappend special [format "%s at %.3f %.3f um" [$net getName] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
      }
    }
    foreach box [wire_boxes $net] {
      lassign $box layers x0 y0 x1 y1
      if {$m6 in $layers && $x1 > $inner_low && $x0 < $inner_high && [in_bands $bands $y0 $y1]} {
        lappend signal [format "%s at %.3f %.3f um" [$net getName] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
      }
    }
  }
  return [list $signal $special]
}

proc in_bands {bands low high} {
  foreach band $bands {
    if {$low < [lindex $band 1] && $high > [lindex $band 0]} { return 1 }
  }
  return 0
}
