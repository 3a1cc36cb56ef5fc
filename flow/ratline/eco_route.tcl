# Top global routing for the hold ECO

# The top's routing layers, as in its flow
source $::env(RATLINE_ROOT)/flow/ratline/fastroute.tcl

# The top's global route leaves tiles one wire over at the lanes' bus pins,
# where an incremental route stops (GRT-0116) unless congestion is allowed,
# so the ECO's incremental route ends with it allowed; detailed routing
# decides there
if {[info commands ::global_route_eco] eq ""} {
  rename ::global_route ::global_route_eco
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    ::global_route_eco {*}$args
  }
}
