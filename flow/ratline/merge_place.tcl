# Merge word registers placed at their lanes' LLR pins
#
# Each lane's merge word register takes the lane's llr_ port, 194 bits. Left
# to the placer, the registers of lanes 0 and 2 spread from the channel
# between the lane columns, where those lanes' LLR pins stand, to the merge
# strip 200 um east, and each register's gate then drove a tree over both:
# on run ratline_route5 one lane's registers were clocked 745 to 1,074 ps,
# the hold repair put a dozen delay cells on LLR bits, and register to port
# data read -200 ps. Here every word bit stands beside its own pin, in the
# rows east of the lane, fixed for global placement; the scan hook after it
# releases them to the legaliser, which finds them legal. The merge strip's
# select logic, skid and port registers remain the placer's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(2.2 * $dbu)}]

# Hook scripts are sourced inside a procedure, so the tables that free_spot
# reads are global
# Rows by height: {y orient {x_low x_high} ...}
set ::rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::row_ys [lsort -integer [dict keys $::rows_at]]

# Boxes already taken in a row: the taps and the registers placed here
set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The lowest row at or above a height, with a free stretch at or east of x
proc free_spot {y x width} {
  foreach row_y $::row_ys {
    if {$row_y < $y} continue
    foreach row [dict get $::rows_at $row_y] {
      lassign $row low high orient site
      set spot [expr {$low + $site * int(ceil(($x - $low) / double($site)))}]
      while {$spot + $width <= $high} {
        set clash 0
        if {[dict exists $::taken $row_y]} {
          foreach box [dict get $::taken $row_y] {
            lassign $box a b
            if {$spot < $b && $spot + $width > $a} {
              set clash 1
              set spot [expr {$low + $site * int(ceil(($b - $low) / double($site)))}]
              break
            }
          }
        }
        if {!$clash} { return [list $spot $row_y $orient] }
      }
    }
  }
  return ""
}

set placed 0
foreach lane {0 1 2 3} {
  set partition [$block findInst u_lane$lane]
  set lane_box [$partition getBBox]
  set x [expr {[$lane_box xMax] + $halo}]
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
      utl::error FLW 947 "No row east of u_lane$lane for $name"
    }
    lassign $spot spot_x spot_y orient
    $flop setOrient $orient
    $flop setLocation $spot_x $spot_y
    $flop setPlacementStatus FIRM
    dict lappend ::taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
    incr placed
  }
}
puts "Placed $placed merge word registers beside their lanes' LLR pins"
