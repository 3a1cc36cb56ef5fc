# One sign-off mode's SDC for the hand-off, as the timer reads it
#
# The level's SDC sources signoff's helper procedures; write_sdc gives the
# constraints that they make, so the hand-off SDC stands alone.

set level $::env(RATLINE_LEVEL)
set mode $::env(RATLINE_MODE)
set revision [expr {[info exists ::env(RATLINE_REVISION)] ? $::env(RATLINE_REVISION) : ""}]
set views [expr {$revision eq "b0" ? "abstract_b0" : "abstract"}]

# B0 times the functional mode at its own period, and shifts as A0 does
set sdc constraints/${level}_$mode.sdc
if {$revision eq "b0" && $mode eq "func"} {
  set sdc constraints/${level}_func_b0.sdc
}
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
source $::env(RATLINE_ROOT)/flow/common/corner_libraries.tcl
read_corner_libraries SS
if {$level eq "ratline"} {
  foreach part {lane frontend} {
    read_liberty $::env(RATLINE_BUILD)/$part/$views/${part}_slow.lib
  }
}
read_db $::env(RATLINE_DB)
set ::clock_tree_built 1
read_sdc $::env(RATLINE_ROOT)/$sdc
write_sdc -no_timestamp $::env(RATLINE_SDC_OUT)
if {![file exists $::env(RATLINE_SDC_OUT)] || [file size $::env(RATLINE_SDC_OUT)] == 0} {
  error "no SDC written for $level in $mode"
}
puts "Wrote $::env(RATLINE_SDC_OUT)"
