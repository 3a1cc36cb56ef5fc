# Top: partitions as blocks

# The front end stands east of the port strip, the lanes in a 2 x 2 array
# east of the spine (lanes 0 and 1 north, 2 and 3 south), all in R0. Every
# block's origin lies on the band pitch, so that the bands of all
# partitions line up with each other and with the top's M6 tracks.
source $::env(RATLINE_ROOT)/flow/ratline/layout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_block {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0 -exact
}

set lanes {}
set frontend ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lane { lappend lanes [list [$inst getName] $inst] }
    frontend { set frontend $inst }
  }
}
if {[llength $lanes] != 4 || $frontend eq ""} {
  utl::error FLW 942 "Expected one frontend and four lanes, found [llength $lanes] lanes"
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]

set origins [partition_origins]
place_block $frontend [dict get $origins frontend_x] [dict get $origins frontend_y]
foreach inst $lanes x [lrepeat 2 [dict get $origins west] [dict get $origins east]] \
    y [list [dict get $origins north] [dict get $origins north] [dict get $origins south] [dict get $origins south]] {
  place_block $inst $x $y
}
