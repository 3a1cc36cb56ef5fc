# Utilisation of the partitions
source $::env(RATLINE_ROOT)/scripts/check_common.tcl

foreach {level variable} {lane RATLINE_LANE_DB frontend RATLINE_FRONTEND_DB} {
  set block [open_level $level $variable]
  if {$block eq ""} continue
  utilisation_result "$level: utilisation" $level [utilisation $block]
}

finish
