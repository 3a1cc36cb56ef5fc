# Lane SRAMs

# Place the R memory pair back to back on the north edge, with the wide
# macro's pins facing west and the narrow one's facing east, each at the
# highest row that puts its pins on the M4 tracks
source $::env(RATLINE_ROOT)/flow/common/macro_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master, found [llength $found]"
  }
  return [lindex $found 0]
}

set wide [macros_of $block fakeram_256x128]
set narrow [macros_of $block fakeram_256x64]

set column [expr {[$core xMin] + $::env(MACRO_COLUMN) * [$core dx]}]
set x [expr {[$core xMin] + $site_width * round(($column - [$core xMin]) / double($site_width))}]
foreach {inst orient} [list $wide R0 $narrow MY] {
  set height [[$inst getMaster] getHeight]
  set rows [expr {([$core yMax] - $height - [$core yMin]) / $row_height}]
  set y [macro_track_y $block $inst $orient [expr {[$core yMin] + $rows * $row_height}] -1]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient -exact
  set sites [expr {int(ceil([[$inst getMaster] getWidth] / double($site_width)))}]
  set x [expr {$x + $sites * $site_width}]
}
