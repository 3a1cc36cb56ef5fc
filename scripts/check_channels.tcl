# Channels between the partitions at the top
source $::env(RATLINE_ROOT)/scripts/check_common.tcl
set limit 10.0

set block [open_level ratline RATLINE_TOP_DB]
if {$block eq ""} finish
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the partitions
set boxes {}
foreach name {u_frontend u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result "ratline: $name placed" 0 "no such instance"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "  %-10s %.3f %.3f to %.3f %.3f um" $name {*}[lmap value [dict get $boxes $name] {expr {$value / $dbu}}]]
}
if {[dict size $boxes] != 5} finish

# Does any other partition lie in the rectangle between two?
proc blocked {boxes skip x0 y0 x1 y1} {
  dict for {name box} $boxes {
    if {$name in $skip} continue
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
  }
  return 0
}

# Every pair that faces across a gap, east to west or north to south. The
# gap between the front end and the lanes holds the spine, so only the gaps
# between lanes are plain channels.
set names [dict keys $boxes]
set channels 0
foreach first $names {
  foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set across_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set across_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set low_y [expr {max($ay0, $by0)}]
    set high_y [expr {min($ay1, $by1)}]
    set low_x [expr {max($ax0, $bx0)}]
    set high_x [expr {min($ax1, $bx1)}]
    if {$across_x < 0 && $across_y < 0} {
      result "ratline: $first and $second apart" 0 "their boxes overlap"
      continue
    }
    if {$high_y > $low_y && $across_x >= 0} {
      set gap [list [expr {min($ax1, $bx1)}] $low_y [expr {max($ax0, $bx0)}] $high_y]
      set width $across_x
    } elseif {$high_x > $low_x && $across_y >= 0} {
      set gap [list $low_x [expr {min($ay1, $by1)}] $high_x [expr {max($ay0, $by0)}]]
      set width $across_y
    } else {
      continue
    }
    if {[blocked $boxes [list $first $second] {*}$gap]} continue
    set microns [expr {$width / $dbu}]
    if {[string match u_lane* $first] && [string match u_lane* $second]} {
      incr channels
      result "ratline: channel $first to $second" [expr {$microns <= $limit}] [format "%.3f um, at most %.0f" $microns $limit]
    } else {
      puts [format "  spine from %s to %s: %.3f um, not a plain channel" $first $second $microns]
    }
  }
}
result "ratline: lanes in a 2 x 2 array" [expr {$channels == 4}] "$channels channels between lanes, 4 expected"

finish
