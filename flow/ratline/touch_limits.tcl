# Top repairs beside dont-touch wires and the clock trunk

# The repeaters' wires over the lanes are dont-touch. A pin swap on a gate
# that takes one of them stops the repair (ODB-0372), and so does a clone
# of such a gate (ODB-0373), so every timing repair at the top skips both.
#
# The top's own clock trunk (clkroot, clkfeed and clkdelay buffers,
# flow/ratline/cts_trunk.tcl and cts_balance.tcl) is balanced by hand. The
# global route's setup repair swapped 16 of its buffers to SLVT (one root,
# seven feeds, eight delay buffers) and so clocked the lane 0 merge words
# 277 ps before the select registers they feed: -94.6 ps of hold at SS in
# signoff, 676 endpoints at FF (run ratline_route9). Each repair is
# followed by putting the trunk's cells back on their flavour: LVT for the
# root and feed buffers, SLVT for the delay buffers.
proc ::restore_clock_trunk {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk(root|feed|delay)} [$inst getName] -> kind]} continue
    set flavour [expr {$kind eq "delay" ? "SL" : "L"}]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_S?L$} $master "_ASAP7_75t_$flavour" base] && $base ne $master} {
      replace_cell [get_cells [$inst getName]] $base
      incr restored
    }
  }
  if {$restored > 0} {
    utl::info FLW 974 "Put $restored clock trunk buffers back on their flavour after a repair"
  }
}
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    ::repair_timing_stock -skip_pin_swap -skip_gate_cloning {*}$args
    ::restore_clock_trunk
  }
}
