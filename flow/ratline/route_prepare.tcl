# Top detailed route: fill, then check the partitions' pins

source $::env(RATLINE_ROOT)/flow/common/route_fill.tcl

# A partition pin's access wire runs on past the pin shape inside the band,
# and the top routes over the band. Each abstract draws that wiring into its
# pins, so the top's router keeps other nets off it: on run ratline_route5
# the LEF had the pin alone, and the GDS shorted two lane inputs. Stop here
# if a piece listed from the partition's routed database lies outside its
# pin in the master that the top was built with.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set checked 0
set missing {}
foreach lef $::env(ADDITIONAL_LEFS) {
  # The partitions' abstracts, not the kit's SRAM views
  if {[file tail [file dirname $lef]] ne "abstract"} continue
  set name [file rootname [file tail $lef]]
  set list [file join [file dirname $lef] ${name}_band_pins.txt]
  if {![file exists $list]} {
    utl::error FLW 949 "No band wiring list $list for $name"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "No master $name for the band wiring list $list"
  }
  set handle [open $list]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6} {
      utl::error FLW 952 "Unparsed line in $list: $line"
    }
    lassign $line pin layer x0 y0 x1 y1
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 957 "$name has no pin $pin, named in $list"
    }
    lassign [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] x0 y0 x1 y1
    set covered 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
            && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend missing "$name/$pin"
    }
    incr checked
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 953 "[llength $missing] of $checked pieces of band wiring lie outside their pins in the masters, the first on [lindex $missing 0]; build the abstracts again"
}
puts "Band wiring inside the partitions' pins: $checked pieces"

# Straight guides for the wires over the lanes, on their band tracks
source $::env(RATLINE_ROOT)/flow/ratline/straight_guides.tcl

# The trunk's long chain nets on tracks of their own
source $::env(RATLINE_ROOT)/flow/ratline/trunk_ndr.tcl
