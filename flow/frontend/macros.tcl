# Front end SRAMs

# Place the angle memory and the vector buffer as two rows of four, one
# along the north edge and one along the south edge. Each pair is flipped
# so that its pin edges face one shared channel: MY on the left, MX on the
# right. The rows are centred on the core.
#
# Each macro stands where its pins meet the M4 tracks (macro_track_y).
source $::env(RATLINE_ROOT)/flow/common/macro_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Group the macros by their outermost instance, bank numbers aside
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set outer [lindex [split [$inst getName] .] 0]
  regsub {(\[\d+\]|\d+)$} $outer {} outer
  dict lappend groups $outer [list [$inst getName] $inst]
}
set rows [lsort [dict keys $groups]]
if {[llength $rows] != 2 || [llength [dict get $groups [lindex $rows 0]]] != 4} {
  utl::error FLW 912 "Expected two groups of four fakeram_256x128, found [dict map {key value} $groups {llength $value}]"
}

set master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set macro_sites [expr {int(ceil($macro_width / double($site_width)))}]
set channel_sites [expr {int(round($::env(MACRO_CHANNEL) * $dbu / double($site_width)))}]
set row_sites [expr {4 * $macro_sites + 2 * $channel_sites}]
set start [expr {[$core xMin] + $site_width * (([$core dx] / $site_width - $row_sites) / 2)}]

set top_y [expr {[$core yMin] + $row_height * (([$core dy] - $macro_height) / $row_height)}]
set sample [lindex [dict get $groups [lindex $rows 0]] 0 1]

# Find each orientation its own height in the row, since MX mirrors the
# pins' offsets from the tracks and MY keeps them (the two differ by 12 nm)
set north_y [dict create]
set south_y [dict create]
foreach orient {MY MX} {
  dict set north_y $orient [macro_track_y $block $sample $orient $top_y -1]
  dict set south_y $orient [macro_track_y $block $sample $orient [$core yMin] 1]
}
foreach group $rows heights [list $north_y $south_y] {
  set x $start
  set index 0
  foreach entry [lsort -dictionary -index 0 [dict get $groups $group]] {
    set inst [lindex $entry 1]
    set orient [expr {$index % 2 == 0 ? "MY" : "MX"}]
    set y [dict get $heights $orient]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient -exact
    set x [expr {$x + $macro_sites * $site_width + ($index % 2 == 0 ? $channel_sites * $site_width : 0)}]
    incr index
  }
}
