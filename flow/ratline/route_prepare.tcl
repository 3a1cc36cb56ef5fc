# Top detailed route: fill, then the partitions' own band wiring as blockages

source $::env(RATLINE_ROOT)/flow/common/route_fill.tcl

# Each partition's abstract leaves its bands open to the top, but a pin's
# access wire runs on past the pin shape. The top's global route plans
# over the bands as the LEF shows them, and the detailed route keeps off
# the partition's M6 wiring there, listed by its abstract beside the LEF;
# on run ratline_route5 it routed over two such stubs and the GDS shorted
# two lane inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set blockages 0
foreach lef $::env(ADDITIONAL_LEFS) {
  # The partitions' abstracts, not the kit's SRAM views
  if {[file tail [file dirname $lef]] ne "abstract"} continue
  set name [file rootname [file tail $lef]]
  set list [file join [file dirname $lef] ${name}_band_wiring.txt]
  if {![file exists $list]} {
    utl::error FLW 949 "No band wiring list $list for $name"
  }
  set handle [open $list]
  set lines [split [read $handle] \n]
  close $handle
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 950 "[$inst getName] stands in [$inst getOrient]; the band wiring list is for R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach line $lines {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$origin_x + round($x0 * $dbu)}] [expr {$origin_y + round($y0 * $dbu)}] \
        [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}]
      incr blockages
    }
  }
}
puts "Routing blockages over the partitions' band wiring: $blockages"
