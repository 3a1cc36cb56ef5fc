# Abstract of a level: LEF and one corner's Liberty
#
# Run in a session of its own for each corner, with only that corner's
# libraries loaded, so that each view keeps its own clock-to-output. A
# partition's LEF leaves only its M6 bands and straps open for the top; the
# top's (the hand-off's) is the plain abstract.

set level $::env(RATLINE_LEVEL)
set corner $::env(RATLINE_CORNER)
set out $::env(RATLINE_ABSTRACT_DIR)

# B0's views are written from its round with its own constraints, and the
# top's from the partitions' B0 views
set revision [expr {[info exists ::env(RATLINE_REVISION)] ? $::env(RATLINE_REVISION) : ""}]
set views [expr {$revision eq "b0" ? "abstract_b0" : "abstract"}]
set sdc_suffix [expr {$revision eq "b0" ? "_b0" : ""}]
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl

# Load one corner
source $::env(RATLINE_ROOT)/flow/common/corner_libraries.tcl
read_corner_libraries [dict get {slow SS typical TT fast FF} $corner]
if {$level eq "ratline"} {
  foreach part {lane frontend} {
    read_liberty $::env(RATLINE_BUILD)/$part/$views/${part}_$corner.lib
  }
}
read_db $::env(RATLINE_DB)
source $::env(RATLINE_ROOT)/flow/common/rc.tcl

# Time the views without a driver on the clock, which the model would
# otherwise count into every arc. A routed partition is timed with its tree
# and extracted wires, one after the clock tree with its tree and
# estimated wires.
set ::views_undriven_clock 1

# The top's SDC drives every input, its clocks too, and has no switch for
# the views: this session drops the clock ports from its set_driving_cell,
# so that the top's views leave the clocks undriven as the partitions' do
if {$level eq "ratline"} {
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
  }
}
set routed [expr {$::env(RATLINE_STAGE) in {final eco}}]
if {$::env(RATLINE_STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(RATLINE_ROOT)/constraints/${level}_flow$sdc_suffix.sdc
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Hand the extracted wires to the timer through a SPEF. Without this step
  # write_timing_model saw no wires: the lane's view put its registers' clock
  # latency at 164 to 286 ps at SS against 272 to 396 ps with its SPEF, and
  # the top's tree balanced every partition pin against the short figure
  # (clean_signoff, about 100 ps of the views' gap to flat timing)
  write_spef $out/${level}_$corner.spef
  read_spef $out/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "Wrote $out/${level}_$corner.lib"

# The LEF once, from the slow session
if {$corner ne "slow"} { exit }
if {$level eq "ratline"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "Wrote $out/$level.lef"
  exit
}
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

# Leave the bands and the M6 supply straps (the partition's pins) open,
# and draw the partition's own M6 shapes beside each band as they are. A
# layer-wide obstruction at the band's edge stood 32 to 64 nm from the top's
# wires on the band's edge tracks, where the kit's spacing table wants 72 nm
# beside a wide shape (ratline_route10, 8 violations at the front end's
# pins); the shapes there are the partition's wires of minimum width.
set m6 [[ord::get_db_tech] findLayer M6]
set margin [expr {int(0.25 * $dbu)}]
set open {}
set strips {}
foreach band [band_boxes] {
  lassign $band low high
  lappend open [list [expr {$low - $margin}] [expr {$high + $margin}]]
  lappend strips [list [expr {$low - $margin}] $low] [list $high [expr {$high + $margin}]]
}
source $::env(RATLINE_ROOT)/flow/common/m6_shapes.tcl
set edge_rects {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach rect [m6_wire_rects $net $m6] {
    lassign $rect x0 y0 x1 y1
    foreach strip $strips {
      lassign $strip strip_low strip_high
      if {$y1 > $strip_low && $y0 < $strip_high} {
        lappend edge_rects [list $x0 [expr {max($y0, $strip_low)}] $x1 [expr {min($y1, $strip_high)}]]
      }
    }
  }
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
foreach rect [lsort -unique $edge_rects] {
  lassign $rect x0 y0 x1 y1
  append obstruction "      RECT [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] ;\n"
}
puts "Drew [llength [lsort -unique $edge_rects]] of the partition's M6 shapes beside the bands"

append obstruction "  END\n"

set handle [open $out/${level}_raw.lef]
set text [read $handle]
close $handle
if {![regsub {  OBS\n.*?  END\n(END \S+\n)} $text "$obstruction\\1" text]} {
  error "no OBS section in the abstract"
}
# Draw each pin's M6 access wiring inside the bands as part of the pin. The
# wire runs on past the pin shape, and now and then jogs to a neighbouring
# track before it drops to M5; the top, which saw only the pin, routed over
# two such stubs (run ratline_route5) and the GDS shorted two lane inputs.
# The pieces are listed by pin from the routed database
# (flow/common/band_pins.tcl).
set pieces [dict create]
set handle [open $out/${level}_band_pins.txt]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 6} {
    error "unparsed line in ${level}_band_pins.txt: $line"
  }
  lassign $line pin layer x0 y0 x1 y1
  if {$pin eq "-" || $layer ne "M6"} {
    error "${level}_band_pins.txt lists M6 wiring of a net without a pin: $line"
  }
  dict lappend pieces $pin "        RECT  $x0 $y0 $x1 $y1 ;"
}
close $handle
set lines {}
set pin ""
set drawn 0
foreach line [split $text \n] {
  lappend lines $line
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^      LAYER M6 ;$} $line] && [dict exists $pieces $pin]} {
    lappend lines {*}[dict get $pieces $pin]
    incr drawn [llength [dict get $pieces $pin]]
    dict unset pieces $pin
  }
}
if {[dict size $pieces] > 0} {
  error "no M6 port in the LEF for [join [dict keys $pieces]]"
}
set text [join $lines \n]
puts "Drew $drawn pieces of band wiring into their pins"

set handle [open $out/$level.lef w]
puts -nonewline $handle $text
close $handle
file delete $out/${level}_raw.lef
puts "Wrote $out/$level.lef with [llength [band_boxes]] M6 bands open"
