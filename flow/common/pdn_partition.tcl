# Partition power grid
source $::env(RATLINE_ROOT)/flow/common/bands.tcl

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put each M6 pair midway between two bands, offset from the core's edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {[band_pitch] / double($dbu)}]
set band [expr {$pitch * $::band_tracks / $::band_period_tracks}]
set m6_width 0.288
set m6_spacing 0.096
set pair [expr {2 * $m6_width + $m6_spacing}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset [expr {fmod(($band + $pitch) / 2 - $pair / 2 - $core_bottom + $pitch, $pitch)}]

# Rails, M5 straps and M6 straps as the partition's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 rails meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
