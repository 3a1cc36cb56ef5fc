# Top repeaters at the lane edges

# A top wire over a lane can take no cell until it leaves the lane, so every
# signal net that crosses a lane column gets a repeater at the edge where it
# enters the column, in the spine, the channel or the merge strip, at the
# height of the pins it serves, and a receiver where it leaves the column.
# The repeaters and receivers are fixed, and the wire between each pair, over
# the lane, is kept out of the repairs; the nets between the receivers and
# the top's own logic stay in the spine, the channel or the merge strip,
# where the repairs can buffer them.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::repeater_master [[ord::get_db] findMaster $::env(TOP_REPEATER)]
if {$::repeater_master eq "NULL"} {
  utl::error FLW 951 "No cell $::env(TOP_REPEATER) for the top repeaters"
}
set ::halo [expr {int(2.2 * $::dbu)}]
set ::placed_pass [expr {[info exists ::top_repeater_pass] && $::top_repeater_pass eq "placed"}]
set prefix [expr {$::placed_pass ? "repeater_placed" : "repeater"}]

# Lane columns and rows from the placed partitions
set lane_boxes {}
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL"} { utl::error FLW 952 "No partition u_lane$lane" }
  lappend lane_boxes [$inst getBBox]
}
lassign $lane_boxes box0 box1 box2 box3
set column_west [list [$box0 xMin] [$box0 xMax]]
set column_east [list [$box1 xMin] [$box1 xMax]]
set ::columns [list $column_west $column_east]
set ::middle_y [expr {([$box2 yMax] + [$box0 yMin]) / 2}]

# Region of a point west of, between or east of the columns: 0 spine, 1
# channel, 2 merge strip
proc region_of_x {x} {
  set region 0
  foreach column $::columns {
    if {$x >= [lindex $column 1]} { incr region }
  }
  return $region
}

# Region of a movable cell: one standing over a column counts on the side
# of the column's nearer edge
proc region_of_movable_x {x} {
  foreach column $::columns {
    lassign $column low high
    if {$x > $low && $x < $high} {
      return [region_of_x [expr {$x - $low < $high - $x ? $low - 1 : $high}]]
    }
  }
  return [region_of_x $x]
}

proc row_of_y {y} {
  expr {$y >= $::middle_y ? "north" : "south"}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Describe a net's terminal as {object region row y}. Before placement a
# top cell stands where it is fixed, or for a register, in the merge strip
# when it is the merge logic's and in the spine otherwise; a gate's region
# is not known yet (empty), and its nets wait for the pass after global
# placement.
proc terminal {object kind} {
  if {$kind eq "bterm"} {
    lassign [centre [$object getBBox]] x y
    return [list $object [region_of_x $x] [row_of_y $y] $y]
  }
  set inst [$object getInst]
  if {[string match u_lane* [$inst getName]]} {
    lassign [centre [$object getBBox]] x y
    set lane_box [$inst getBBox]
    # A pin on a lane's west edge faces the region west of its column
    if {abs($x - [$lane_box xMin]) < abs($x - [$lane_box xMax])} {
      set region [region_of_x [expr {[$lane_box xMin] - 1}]]
    } else {
      set region [region_of_x [expr {[$lane_box xMax] + 1}]]
    }
    return [list $object $region [row_of_y $y] $y]
  }
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    lassign [centre [$inst getBBox]] x y
    return [list $object [region_of_x $x] [row_of_y $y] $y]
  }
  # A cell placed but not yet legalised may stand over a lane's edge, where
  # the legaliser will move it out on the nearer side: the global placer
  # left 72 cells over the lanes, up to 5 um inside the east column's east
  # edge, which the pass took for channel cells; legalised into the merge
  # strip, they hung on the spine repeater's wire over both columns
  # (ratline, first start of session 12: -1,007 ps placed)
  if {$::placed_pass} {
    lassign [centre [$inst getBBox]] x y
    return [list $object [region_of_movable_x $x] [row_of_y $y] $y]
  }
  set name [$inst getName]
  if {[regexp {^u_\w+\.} $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set region [expr {[string match u_merge.* $name] ? 2 : 0}]
    return [list $object $region "" ""]
  }
  # An inverter or buffer stands with its driver, as the inverters on the
  # registers' QN outputs do
  if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && $::depth < 4} {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set source [[$input getNet] getFirstOutput]
      if {$source eq "NULL"} continue
      incr ::depth
      set found [terminal $source iterm]
      incr ::depth -1
      return [lreplace $found 0 0 $object]
    }
  }
  return [list $object "" "" ""]
}
set ::depth 0

source $::env(RATLINE_ROOT)/flow/ratline/rows.tcl
load_rows

# M6 band tracks that each lane leaves free for the top's wires over it.
# The lanes' own pins and their access wiring take band tracks at the lane
# edges; a wire over a lane must keep to a track that no pin, piece of
# wiring or supply shape of that lane comes near (half a wire and a space,
# 48 nm), and that keeps 72 nm from the lane's M6 obstruction. Repeaters stood at their loads' median height before, and the
# top's first global route on the routed views left 179 wires of overflow
# at the lane edges and detoured the wires over the lanes: a frontend
# r_data wire over u_lane2 read -555 ps after repair at global route,
# against +353 ps estimated from placement (session 12). Each wire over a
# lane now gets a free track of its own, and its repeater and receiver
# stand at that height.
source $::env(RATLINE_ROOT)/flow/common/bands.tcl
proc load_free_tracks {} {
  set block [ord::get_db_block]
  set tracks [m6_tracks]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set clear [expr {int(round(0.048 * $::dbu))}]

  # The lane's own band wiring, in the lane's coordinates
  # beside the lane's abstract, as flow/ratline/route_prepare.tcl finds it
  set file ""
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[file tail $lef] eq "lane.lef"} {
      set file [file join [file dirname $lef] lane_band_pins.txt]
    }
  }
  if {$file eq "" || ![file exists $file]} {
    utl::error FLW 966 "No band wiring list $file"
  }
  set pieces {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6} {
      utl::error FLW 967 "Unparsed line in $file: $line"
    }
    lassign $line pin layer x0 y0 x1 y1
    if {$layer ne "M6"} continue
    lappend pieces [list [expr {int(round($y0 * $::dbu))}] [expr {int(round($y1 * $::dbu))}]]
  }
  close $handle

  set band_tracks [band_track_positions]
  set ::free_tracks [dict create]
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 968 "u_lane$lane stands in [$inst getOrient]; the band tracks are read for R0"
    }
    set box [$inst getBBox]
    set origin [$box yMin]
    set shapes [lmap piece $pieces {list [expr {$origin + [lindex $piece 0]}] [expr {$origin + [lindex $piece 1]}]}]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M6"} continue
          lappend shapes [list [expr {$origin + [$geometry yMin]}] [expr {$origin + [$geometry yMax]}]]
        }
      }
    }
    # The lane's M6 obstruction between the bands is wider than 32 nm,
    # so a wire keeps 72 nm from it (the M6 spacing table): the band's
    # lowest two tracks and its highest are lost. On run ratline_route9
    # the front end's pins on a band's highest track left 8 spacing
    # violations against its obstruction.
    set obstruction_clear [expr {int(round(0.088 * $::dbu))}]
    set wide {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "M6"} continue
      lappend wide [list [expr {$origin + [$obstruction yMin]}] [expr {$origin + [$obstruction yMax]}]]
    }
    # Track indices within reach of a shape
    set taken [dict create]
    foreach {list reach} [list $shapes $clear $wide $obstruction_clear] {
      foreach shape $list {
        lassign $shape y0 y1
        set low [expr {int(floor(double($y0 - $reach - $first) / $pitch)) + 1}]
        set high [expr {int(ceil(double($y1 + $reach - $first) / $pitch)) - 1}]
        for {set index $low} {$index <= $high} {incr index} {
          dict set taken $index 1
        }
      }
    }
    set free {}
    foreach y $band_tracks {
      if {$y <= [$box yMin] || $y >= [$box yMax]} continue
      if {![dict exists $taken [expr {($y - $first) / $pitch}]]} {
        lappend free $y
      }
    }
    dict set ::free_tracks $lane $free
  }

  # Tracks that the pass before placement gave its wires
  set reused 0
  foreach inst [$block getInsts] {
    set track [odb::dbIntProperty_find $inst band_track]
    if {$track eq "NULL"} continue
    set lane [[odb::dbIntProperty_find $inst band_lane] getValue]
    set free [dict get $::free_tracks $lane]
    set index [lsearch -exact -integer $free [$track getValue]]
    if {$index >= 0} {
      dict set ::free_tracks $lane [lreplace $free $index $index]
      incr reused
    }
  }
  set counts [lmap lane {0 1 2 3} {llength [dict get $::free_tracks $lane]}]
  utl::info FLW 969 "Free band tracks over u_lane0 to u_lane3: [join $counts {, }] ($reused taken by earlier repeaters)"
}
load_free_tracks

# Take the free track nearest a height over a lane
proc take_track {lane y} {
  set free [dict get $::free_tracks $lane]
  if {![llength $free]} {
    utl::error FLW 970 "No free band track left over u_lane$lane"
  }
  set best 0
  for {set index 1} {$index < [llength $free]} {incr index} {
    if {abs([lindex $free $index] - $y) < abs([lindex $free $best] - $y)} {
      set best $index
    }
  }
  set track [lindex $free $best]
  dict set ::free_tracks $lane [lreplace $free $best $best]
  return $track
}

# Place a repeater on the near side of a column edge, at a height
proc place_repeater {name edge_x side y} {
  set width [$::repeater_master getWidth]
  set reach [expr {int(4.0 * $::dbu)}]
  if {$side eq "west"} {
    set high [expr {$edge_x - $::halo}]
    set low [expr {$high - $reach}]
    set x [expr {$high - $width}]
  } else {
    set low [expr {$edge_x + $::halo}]
    set high [expr {$low + $reach}]
    set x $low
  }
  set spot [nearest_spot $x $y $low $high $width]
  if {$spot eq ""} {
    utl::error FLW 953 "No row for repeater $name near ([expr {$edge_x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $::repeater_master $name]
  fix_at $inst $spot
  return $inst
}

# Drive a net over a column: a repeater at the near edge, fed from the net,
# and a receiver at the far edge at the same height, which drives the loads
# beyond the column. Only the wire between the two is kept out of the
# repairs. With the loads on the repeater's own wire, the merge strip's
# reset loads spread over the strip's height on a dont-touch net that no
# repair could buffer: 514 ps to the farthest (first start of session 12,
# -269 ps placed).
proc drive_through {source loads name edge_x side y far_x far_side lane} {
  set block [ord::get_db_block]
  set y [take_track $lane $y]
  set repeater [place_repeater $name $edge_x $side $y]
  odb::dbIntProperty_create $repeater band_track $y
  odb::dbIntProperty_create $repeater band_lane $lane
  set net [odb::dbNet_create $block ${name}_net]
  [$repeater findITerm A] connect $source
  [$repeater findITerm Y] connect $net
  set receiver [place_repeater ${name}_far $far_x $far_side $y]
  set far_net [odb::dbNet_create $block ${name}_far_net]
  [$receiver findITerm A] connect $net
  [$receiver findITerm Y] connect $far_net
  foreach load $loads {
    [lindex $load 0] connect $far_net
  }
  lappend ::repeater_nets $net
  return $far_net
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Skip supplies, clocks and ties
proc crossing_candidate {net} {
  if {[$net getSigType] ni {SIGNAL RESET SCAN}} { return 0 }
  if {[$net isSpecial]} { return 0 }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk CLK GCLK}} { return 0 }
    if {[string match TIE* [$master getName]]} { return 0 }
  }
  # Scan enable gets its port buffer in the scan hook, after placement
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk clk_ctrl}} { return 0 }
    if {[$bterm getName] eq "scan_en" && !$::placed_pass} { return 0 }
  }
  return 1
}

# Walk a net from its driver's region towards each far region, one column
# at a time, with a repeater per row at each column it crosses. A sink
# without a row follows the driver's, or else the first lane pin's.
set ::repeater_nets {}
set count 0
set nets 0
set deferred 0
foreach net [$block getNets] {
  if {![crossing_candidate $net] || [$net isDoNotTouch]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set entry [concat [terminal $iterm iterm] iterm]
    if {[$iterm isOutputSignal]} { set driver $entry } elseif {[$iterm isInputSignal]} { lappend sinks $entry }
  }
  foreach bterm [$net getBTerms] {
    set entry [concat [terminal $bterm bterm] bterm]
    if {[$bterm getIoType] eq "INPUT"} { set driver $entry } else { lappend sinks $entry }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  if {[lindex $driver 1] eq "" || [llength [lmap sink $sinks {expr {[lindex $sink 1] eq "" ? 1 : [continue]}}]]} {
    incr deferred
    continue
  }
  set home [lindex $driver 1]
  if {![llength [lmap sink $sinks {expr {[lindex $sink 1] != $home ? 1 : [continue]}}]]} continue
  incr nets

  set default_row [lindex $driver 2]
  foreach sink $sinks {
    if {$default_row eq ""} { set default_row [lindex $sink 2] }
  }
  if {$default_row eq ""} { set default_row north }
  set sinks [lmap sink $sinks {expr {[lindex $sink 2] eq "" ? [lreplace $sink 2 2 $default_row] : $sink}}]

  foreach direction {1 -1} {
    set source_by_row [dict create]
    for {set region $home} {$region + $direction >= 0 && $region + $direction <= 2} {incr region $direction} {
      set next [expr {$region + $direction}]
      set column [lindex $::columns [expr {$direction > 0 ? $region : $next}]]
      set edge_x [lindex $column [expr {$direction > 0 ? 0 : 1}]]
      set side [expr {$direction > 0 ? "west" : "east"}]
      set far_x [lindex $column [expr {$direction > 0 ? 1 : 0}]]
      set far_side [expr {$direction > 0 ? "east" : "west"}]
      set rows [dict create]
      foreach sink $sinks {
        set sink_region [lindex $sink 1]
        if {($direction > 0 && $sink_region > $region) || ($direction < 0 && $sink_region < $region)} {
          dict lappend rows [lindex $sink 2] $sink
        }
      }
      dict for {row group} $rows {
        set heights [lmap sink $group {expr {[lindex $sink 3] ne "" ? [lindex $sink 3] : [continue]}}]
        if {![llength $heights]} { set heights [list [lindex $driver 3]] }
        if {[lindex $heights 0] eq ""} {
          set lane_box [expr {$row eq "north" ? $box0 : $box2}]
          set heights [list [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]]
        }
        set loads {}
        foreach sink $group {
          if {[lindex $sink 1] == $next} { lappend loads [list [lindex $sink 0] [lindex $sink 4]] }
        }
        set from [expr {[dict exists $source_by_row $row] ? [dict get $source_by_row $row] : $net}]
        set lane [expr {($direction > 0 ? $region : $next) + ($row eq "north" ? 0 : 2)}]
        dict set source_by_row $row [drive_through $from $loads ${prefix}_$count $edge_x $side [median $heights] $far_x $far_side $lane]
        incr count
      }
    }
  }
}
# Keep the wires over the lanes out of the repairs, which then neither
# remove nor move their repeaters. The repeaters themselves stay open to
# sizing, since the placer's repair stops (RSZ-3006) where it would buffer
# a net that has a dont-touch cell among its loads.
foreach net $::repeater_nets { $net setDoNotTouch 1 }
utl::info FLW 954 "Placed $count top repeaters and as many receivers on $nets nets that cross a lane column, $deferred nets with gates left for the placed pass"
