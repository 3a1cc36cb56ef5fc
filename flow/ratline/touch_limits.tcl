# Top repairs beside dont-touch wires

# The repeaters' wires over the lanes are dont-touch. A pin swap on a gate
# that takes one of them stops the repair (ODB-0372), and so does a clone
# of such a gate (ODB-0373), so every timing repair at the top skips both.
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    ::repair_timing_stock -skip_pin_swap -skip_gate_cloning {*}$args
  }
}
