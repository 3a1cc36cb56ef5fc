# Top power grid
source $::env(RATLINE_ROOT)/flow/common/bands.tcl

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M6 pairs where the partitions have theirs, midway between two
# bands, so that over a partition they lie on its supply pins and the
# bands stay free
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {[band_pitch] / double($dbu)}]
set band [expr {$pitch * $::band_tracks / $::band_period_tracks}]
set m6_width 0.288
set m6_spacing 0.096
set pair [expr {2 * $m6_width + $m6_spacing}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset [expr {fmod(($band + $pitch) / 2 - $pair / 2 - $core_bottom + $pitch, $pitch)}]

# M7 pairs centred on every partition (flow/ratline/layout.tcl)
source $::env(RATLINE_ROOT)/flow/ratline/layout.tcl
set lane_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} { lappend lane_columns [[$inst getBBox] xMin] }
}
set lane_columns [lsort -integer -unique $lane_columns]
lassign [m7_grid {*}$lane_columns] m7_pitch m7_offset
set m7_pitch [format %.3f [expr {$m7_pitch / $dbu}]]
set m7_offset [format %.3f [expr {$m7_offset / $dbu}]]
puts "M7 supply pairs: pitch $m7_pitch um, offset $m7_offset um"

# Rails, M5 and M6 for the top's own cells, M7 straps over the whole die,
# and the M8 and M9 mesh above them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts apart, or their spacing rule fails; the same for V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 straps are their supply pins, met by the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane frontend} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
