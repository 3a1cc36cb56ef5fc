# Incremental routes with congestion allowed

# The flow's last incremental route after power recovery takes no
# GLOBAL_ROUTE_ARGS, so it stops with GRT-0116 on the 40 tiles that stay
# one wire over at the lanes' west-edge bus pins. Pass -allow_congestion to
# every incremental end as well, and leave those tiles to detailed routing.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
