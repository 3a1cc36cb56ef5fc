# Merge word registers placed at the LLR pins' heights in the merge strip
#
# Each lane's merge word register takes the lane's llr_ port, 194 bits. Left
# to the placer, the registers of lanes 0 and 2 spread from the channel
# between the lane columns, where those lanes' LLR pins stand, to the merge
# strip 200 um east, and each register's gate then drove a tree over both:
# on run ratline_route5 one lane's registers were clocked 745 to 1,074 ps,
# the hold repair put a dozen delay cells on LLR bits, and register to port
# data read -200 ps. Here every word bit stands in the merge strip at its
# pin's height, east of the lane's row neighbour in the east column, fixed
# for global placement; lanes 0 and 2 reach theirs through the channel
# repeaters. The scan hook releases them to the legaliser, which finds them
# legal. The merge strip's select logic, skid and port registers remain the
# placer's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(2.2 * $dbu)}]

source $::env(RATLINE_ROOT)/flow/ratline/rows.tcl
load_rows

# The lowest row at or above a height, with a free stretch at or east of x
proc free_spot {y x width} {
  foreach row_y $::row_ys {
    if {$row_y < $y} continue
    foreach row [dict get $::rows_at $row_y] {
      lassign $row low high orient site
      for {set spot [expr {$low + $site * int(ceil(($x - $low) / double($site)))}]} {$spot + $width <= $high} {incr spot $site} {
        if {[is_free $row_y $spot [expr {$spot + $width}]]} { return [list $spot $row_y $orient] }
      }
    }
  }
  return ""
}

set placed 0
foreach lane {0 1 2 3} {
  set partition [$block findInst u_lane$lane]
  set east_box [[$block findInst u_lane[expr {$lane | 1}]] getBBox]
  set x [expr {[$east_box xMax] + $halo}]
  for {set bit 0} {$bit < 194} {incr bit} {
    set name "u_merge.g_lane\\\[$lane\\\].word\\\[$bit\\\]\$_DFF_P_"
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      utl::error FLW 946 "No merge word register $name"
    }
    if {$bit == 193} {
      set pin llr_first
    } elseif {$bit == 192} {
      set pin llr_last
    } else {
      set pin "llr_data\[$bit\]"
    }
    set iterm [$partition findITerm $pin]
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - 135}]
    set width [[$flop getMaster] getWidth]
    set spot [free_spot $y $x $width]
    if {$spot eq ""} {
      utl::error FLW 947 "No row in the merge strip for $name"
    }
    fix_at $flop $spot
    incr placed
  }
}
puts "Placed $placed merge word registers in the merge strip"

# The LLR stream's handshake registers beside its port, fixed for global
# placement like the word registers: the valid register and the sent flag
# (m_axis_tvalid & m_axis_tready, for the word counter) both take
# m_axis_tready in their next state. On the RTL of b1dbe7e, where the
# valid register's reset also takes the synchronised core reset, the placer
# put both in the channel between the lane columns, 200 um west of the
# port: m_axis_tready reached the valid register over a repeater pair
# across u_lane1 (143.8 ps of wire, -44.6 ps at SS after the clock tree),
# and with the valid register alone fixed, the sent flag's next state
# crossed u_lane1 twice (-34.5 ps) (placements of ratline_route12).
set port [$block findBTerm m_axis_tvalid]
if {$port eq "NULL"} {
  utl::error FLW 948 "No m_axis_tvalid port"
}
set port_box [$port getBBox]
set names [lmap inst [$block getInsts] {$inst getName}]
foreach pattern {{u_merge.m_axis_tvalid$*} {u_merge.word_sent$*}} {
  set flops [lsearch -all -inline -glob $names $pattern]
  if {[llength $flops] != 1} {
    utl::error FLW 948 "No single register $pattern ([llength $flops] found)"
  }
  set flop [$block findInst [lindex $flops 0]]
  set width [[$flop getMaster] getWidth]
  set x [expr {[$port_box xMin] - int(12 * $dbu)}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set spot [nearest_spot $x $y [expr {$x - int(20 * $dbu)}] [$port_box xMin] $width]
  if {$spot eq ""} {
    utl::error FLW 949 "No row for [$flop getName] beside the m_axis_tvalid port"
  }
  fix_at $flop $spot
  puts [format "Placed %s at (%.1f, %.1f) beside the m_axis_tvalid port" [$flop getName] [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
}
