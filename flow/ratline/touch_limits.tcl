# Top repairs without pin swaps

# The repeaters' wires over the lanes are dont-touch, and a pin swap on a
# gate that takes one of them stops the repair (ODB-0372), so every timing
# repair at the top skips pin swaps.
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    ::repair_timing_stock -skip_pin_swap {*}$args
  }
}
