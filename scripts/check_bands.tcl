# M6 bands of a partition: its routed database and its abstract
source $::env(RATLINE_ROOT)/flow/common/bands.tcl
source $::env(RATLINE_ROOT)/scripts/check_common.tcl

set level $::env(RATLINE_LEVEL)
set file $::env(RATLINE_DB)
if {![file exists $file]} {
  result "$level: database" 0 "none found ('$file')"
  finish
}
read_db $file
puts "Checking $file as $level"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bands [band_boxes]
set m6 [[ord::get_db_tech] findLayer M6]

# Wires: only a routed database shows the signal nets
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
result "$level: M6 bands, routed database" [expr {$routed > 0}] "$routed nets with wires"
set stub [expr {int(1.5 * $dbu)}]
lassign [band_intruders $block $bands $stub] signal special
result "$level: M6 bands, signal wires" [expr {![llength $signal]}] \
  "[llength $signal] shapes in [llength $bands] bands [lrange $signal 0 2]"
result "$level: M6 bands, special wires" [expr {![llength $special]}] "[llength $special] shapes [lrange $special 0 2]"

# Abstract: read its size and its M6 obstructions, in database units from the die's corner
set lef [expr {[info exists ::env(RATLINE_LEF)] ? $::env(RATLINE_LEF) : ""}]
if {![file exists $lef]} {
  result "$level: abstract" 0 "none found ('$lef')"
  finish
}
puts "Checking $lef"
set handle [open $lef]
set text [read $handle]
close $handle
proc to_dbu {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}
regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height
set size_ok [expr {[info exists width] && [to_dbu $width] == [$die dx] && [to_dbu $height] == [$die dy]}]
result "$level: abstract, size" $size_ok \
  "[expr {[info exists width] ? "$width x $height um" : "no SIZE"}], die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
set obstructions {}
if {[regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> section]} {
  set layer ""
  foreach line [split $section \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend obstructions [lmap value [list $x0 $y0 $x1 $y1] {to_dbu $value}]
    }
  }
}
puts "  [llength $obstructions] M6 obstructions"

# Open rows: the bands and the M6 supply straps, which are the pins
set open {}
foreach band $bands {
  lappend open [lmap y $band {expr {$y - [$die yMin]}}]
}
set straps 0
foreach net {VDD VSS} {
  foreach box [special_boxes [$block findNet $net]] {
    lassign $box layers x0 y0 x1 y1
    if {[llength $layers] == 1 && [lindex $layers 0] eq $m6} {
      lappend open [list [expr {$y0 - [$die yMin]}] [expr {$y1 - [$die yMin]}]]
      incr straps
    }
  }
}

# Beside each band the abstract leaves a strip of 0.25 um open but for the
# partition's own M6 shapes there (flow/common/abstract.tcl, commit
# 467b421): a piece in such a strip may be open or obstructed
set strip [expr {int(0.25 * $dbu)}]
set beside {}
foreach band $bands {
  lassign [lmap y $band {expr {$y - [$die yMin]}}] low high
  lappend beside [list [expr {$low - $strip}] $low] [list $high [expr {$high + $strip}]]
}

# Cut the die at every edge, and judge each piece by its centre
set xs [list 0 [$die dx]]
set ys [list 0 [$die dy]]
foreach box $obstructions {
  lassign $box x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
foreach row [concat $open $beside] {
  lappend ys {*}$row
}
set xs [lsort -integer -unique [lmap x $xs {expr {min(max($x, 0), [$die dx])}}]]
set ys [lsort -integer -unique [lmap y $ys {expr {min(max($y, 0), [$die dy])}}]]
set uncovered {}
set covered {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set blocked 0
    foreach box $obstructions {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set blocked 1 }
    }
    set free [in_bands $open $y $y]
    if {!$free && [in_bands $beside $y $y]} continue
    set place [format "%.3f %.3f um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    if {!$free && !$blocked} { lappend uncovered $place }
    if {$free && $blocked} { lappend covered $place }
  }
}
result "$level: abstract, M6 obstructed elsewhere" [expr {[llength $obstructions] && ![llength $uncovered]}] \
  "[llength $uncovered] open pieces [lrange $uncovered 0 2]"
result "$level: abstract, bands and straps open" [expr {![llength $covered]}] \
  "[llength $bands] bands, $straps straps, [llength $covered] pieces obstructed [lrange $covered 0 2]"

finish
