# Top clock trunk at lone-wire RC

# The trunk's chains (cts_trunk.tcl) ran side by side along the strip north
# of the partitions. Routed on neighbouring tracks, each pair coupled about
# 11 fF per 100 um, which sign-off counts as grounded, so that a chain's
# latency hung on its neighbours: at SS the merge chains arrived up to
# 92 ps later than estimated and the western groups up to 69 ps earlier
# (run ratline_route10). The chains now run in lanes of their own, and
# every estimate gives their long nets the RC that the extraction read on
# lone trunk wires there, 20 ohm and 0.100 fF per um. On that run it put
# the uncoupled chains' latencies within 5 ps of sign-off's.
set ::trunk_resistance 0.0200
set ::trunk_capacitance 0.100
set ::trunk_min_length 20.0

proc trunk_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trunk_pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Annotate each long trunk net, driver to every load, at each scene. Short
# nets, the delay chains among them, keep the estimate, which counts their
# pin access.
proc annotate_trunk {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clk(root|feed|delay)_} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [trunk_pin_centre $driver] x0 y0
    set loads {}
    set total 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [trunk_pin_centre $iterm] x y
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend loads [list [trunk_pin $iterm] $length]
      set total [expr {$total + $length}]
    }
    if {[llength $loads] && $total >= $::trunk_min_length} {
      lappend nets [list [trunk_pin $driver] $total $loads]
    }
  }

  set saved [sta::cmd_scene]
  foreach scene [sta::scenes] {
    sta::set_cmd_scene $scene
    foreach entry $nets {
      lassign $entry driver total loads
      set wire_c [expr {$::trunk_capacitance * $total * 1e-15}]
      set wire_r [expr {$::trunk_resistance * $total * 1e3}]
      foreach min_max {min max} {
        foreach edge {rise fall} {
          sta::set_pi_model_cmd $driver $edge $min_max [expr {$wire_c / 6}] [expr {12 * $wire_r / 25}] [expr {5 * $wire_c / 6}]
          foreach load $loads {
            lassign $load pin length
            set pin_c [expr {[get_property [$pin liberty_port] capacitance] * 1e-15}]
            set elmore [expr {$::trunk_resistance * $length * 1e3 * ($::trunk_capacitance * $length * 1e-15 / 2 + $pin_c)}]
            sta::set_elmore_cmd $driver $pin $edge $min_max [expr {max(1e-15, $elmore)}]
          }
        }
      }
    }
  }
  sta::set_cmd_scene $saved
  utl::info FLW 980 "Trunk nets at lone-wire RC: [llength $nets]"
}

# Annotate again after every estimate, and after a repair puts trunk
# buffers back on their flavour
if {[info commands ::estimate_parasitics_stock] eq ""} {
  rename ::estimate_parasitics ::estimate_parasitics_stock
  proc ::estimate_parasitics {args} {
    ::estimate_parasitics_stock {*}$args
    ::annotate_trunk
  }
}
if {[info commands ::restore_clock_trunk_stock] eq "" && [info commands ::restore_clock_trunk] ne ""} {
  rename ::restore_clock_trunk ::restore_clock_trunk_stock
  proc ::restore_clock_trunk {} {
    ::restore_clock_trunk_stock
    ::annotate_trunk
  }
}
