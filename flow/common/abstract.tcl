# Abstract of a partition: LEF and one corner's Liberty
#
# Run in a session of its own for each corner, with only that corner's
# libraries loaded, so that each view keeps its own clock-to-output.

set level $::env(RATLINE_LEVEL)
set corner $::env(RATLINE_CORNER)
set out $::env(RATLINE_ABSTRACT_DIR)
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl

# Load one corner
source $::env(RATLINE_ROOT)/flow/common/corner_libraries.tcl
read_corner_libraries [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(RATLINE_DB)
source $::env(RATLINE_ROOT)/flow/common/rc.tcl

# Time the views without a driver on the clock, which the model would
# otherwise count into every arc. A routed partition is timed with its tree
# and extracted wires, one after the clock tree with its tree and
# estimated wires.
set ::views_undriven_clock 1
set routed [expr {$::env(RATLINE_STAGE) in {final eco}}]
if {$::env(RATLINE_STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(RATLINE_ROOT)/constraints/${level}_flow.sdc
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "Wrote $out/${level}_$corner.lib"

# The LEF once, from the slow session
if {$corner ne "slow"} { exit }
source $::env(RATLINE_ROOT)/flow/common/bands.tcl
write_abstract_lef -bloat_occupied_layers $out/${level}_raw.lef

# Obstruct M1 to M5 over the whole die, and M6 everywhere but the bands
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}

# Leave the bands and the M6 supply straps (the partition's pins) open
set m6 [[ord::get_db_tech] findLayer M6]
set open {}
foreach band [band_boxes] {
  lappend open $band
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend open [list [$box yMin] [$box yMax]]
      }
    }
  }
}
append obstruction "    LAYER M6 ;\n"
set low 0
foreach gap [lsort -integer -index 0 $open] {
  lassign $gap gap_low gap_high
  if {$gap_low > $low} {
    append obstruction "      RECT 0 [expr {$low / $dbu}] $width [expr {$gap_low / $dbu}] ;\n"
  }
  set low [expr {max($low, $gap_high)}]
}
if {$low < [$die yMax]} {
  append obstruction "      RECT 0 [expr {$low / $dbu}] $width $height ;\n"
}

# List the partition's own M6 wiring inside the bands, where it lies
# outside the pins' shapes. A pin's access wire runs on past the pin shape,
# and the top, which saw only the pin, routed a wire over one such stub on
# the same track: the GDS then shorted two lane inputs (v_data[1] and
# v_data[43], run ratline_route5). In the LEF these pieces took the band
# tracks at every pin edge from the top's global route, which then did not
# converge (run ratline_route6, first attempts), so they go to a file of
# their own, which the top's detailed route takes as blockages.
proc m6_shapes {block m6} {
  set rects {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} continue
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m6} {
              lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $m6} {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $rects
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set stubs 0
set wiring [open $out/${level}_band_wiring.txt w]
puts $wiring "# M6 access wiring of $level inside its bands, outside its pins, in um from its die's corner; written by flow/common/abstract.tcl"
foreach rect [m6_shapes $block $m6] {
  lassign $rect x0 y0 x1 y1
  set in_band 0
  foreach band [band_boxes] {
    lassign $band band_low band_high
    if {$y1 > $band_low && $y0 < $band_high} { set in_band 1 }
  }
  if {!$in_band} continue
  # Cut the part that a pin shape covers; pins stand at the edges, so
  # what is left lies east or west of the pin
  set pieces [list [list $x0 $x1]]
  foreach pin $pin_boxes {
    lassign $pin px0 py0 px1 py1
    if {$py1 <= $y0 || $py0 >= $y1} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $px0 || $a >= $px1} {
        lappend kept $piece
        continue
      }
      if {$a < $px0} { lappend kept [list $a $px0] }
      if {$b > $px1} { lappend kept [list $px1 $b] }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece a b
    puts $wiring "M6 [expr {($a - [$die xMin]) / $dbu}] [expr {($y0 - [$die yMin]) / $dbu}] [expr {($b - [$die xMin]) / $dbu}] [expr {($y1 - [$die yMin]) / $dbu}]"
    incr stubs
  }
}
close $wiring
puts "Listed $stubs pieces of the partition's own M6 wiring in the bands"

append obstruction "  END\n"

set handle [open $out/${level}_raw.lef]
set text [read $handle]
close $handle
if {![regsub {  OBS\n.*?  END\n(END \S+\n)} $text "$obstruction\\1" text]} {
  error "no OBS section in the abstract"
}
set handle [open $out/$level.lef w]
puts -nonewline $handle $text
close $handle
file delete $out/${level}_raw.lef
puts "Wrote $out/$level.lef with [llength [band_boxes]] M6 bands open"
