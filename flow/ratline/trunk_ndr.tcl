# Top clock trunk: tracks of their own for the chains' long nets
#
# The chains (cts_trunk.tcl) run in lanes two rows apart in the strip north
# of the partitions, and the tree is balanced with each long chain net
# estimated as a lone wire (trunk_rc.tcl). The detailed route of
# ratline_route11 laid the four merge chains on neighbouring M4 tracks:
# clkfeed_u_merge.g_lane[3].u_gate.u_icg_net_2 read 25.6 fF at FF, 23.2 fF
# of it coupling to the chains of g_lane[1] and the skid gate on either
# side, against 8 to 9 fF on each net of u_lane3's chain over the same
# length, and the merge registers were clocked up to 125 ps later than the
# balance (hold -124.9 ps at SS). Before the detailed route, each long
# chain net gets a non-default rule with three free tracks beside it on M4
# and M5, the layers that the chains run on, and the layers' own widths.
# Assigned after the global route, since a spacing rule on these nets
# stopped the global router (GRT-0228).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set spacing {}
set width {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
  set name [$layer getName]
  set w [expr {[$layer getWidth] / double($dbu)}]
  set s [expr {[$layer getSpacing] / double($dbu)}]
  if {$name in {M4 M5}} {
    set s [expr {3 * [$layer getPitch] / double($dbu)}]
  }
  lappend width $name $w
  lappend spacing $name $s
}
create_ndr -name trunk_tracks -spacing $spacing -width $width
set rule [$block findNonDefaultRule trunk_tracks]
if {$rule eq "NULL"} {
  utl::error FLW 940 "trunk_ndr: the rule trunk_tracks was not made"
}

# Every chain net whose pins lie 20 um or more apart
set assigned 0
foreach net [$block getNets] {
  if {![string match clkfeed_*_net_* [$net getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span < 20.0} continue
  $net setNonDefaultRule $rule
  incr assigned
}
if {$assigned == 0} {
  utl::error FLW 941 "trunk_ndr: no chain net found"
}
puts "Trunk chain nets on tracks of their own: $assigned"
