# Outline from the synthesised area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas, with every flop that scan will swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive flavour]
      && ![string match $::env(SCAN_KEEP_PLAIN) [$inst getName]]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core for the target utilisation and aspect (height over width),
# from the routed area recorded at the RTL freeze where the level gives it,
# since the tree, scan and repairs add cells after synthesis
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set area [expr {$cell_area + $macro_area}]
if {[info exists ::env(FLOOR_FREEZE_AREA)]} {
  set area $::env(FLOOR_FREEZE_AREA)
}
set core_area [expr {$area / $utilization}]
set core_width [expr {sqrt($core_area / $::env(FLOOR_ASPECT))}]
set core_height [expr {$core_width * $::env(FLOOR_ASPECT)}]

# Round the die to the band pitch in y and to 0.432 um in x
set margin 1.08
set band 5.76
set die_width [expr {0.432 * round(($core_width + 2 * $margin) / 0.432)}]

# Fit the width and a channel to the column pitch of the top, where the
# level is placed in columns, so that the next column lands on the grid
if {[info exists ::env(FLOOR_COLUMN_PITCH)]} {
  set pitch $::env(FLOOR_COLUMN_PITCH)
  set channel $::env(FLOOR_COLUMN_CHANNEL)
  set columns [expr {round(($die_width + $channel) / $pitch)}]
  set die_width [expr {0.432 * floor(($columns * $pitch - $channel) / 0.432 + 1e-6)}]
  puts [format "Outline: column pitch %.3f um, channel %.3f um" [expr {$columns * $pitch}] [expr {$columns * $pitch - $die_width}]]
}
set die_height [expr {$band * round(($core_height + 2 * $margin) / $band)}]
set core_right [expr {$margin + 0.054 * floor(($die_width - 2 * $margin) / 0.054 + 1e-6)}]
set core_top [expr {$margin + 0.27 * floor(($die_height - 2 * $margin) / 0.27 + 1e-6)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
puts [format "Outline: cells %.1f um2, macros %.1f um2 synthesised, %.1f um2 sized for, target %.0f%%" $cell_area $macro_area $area $::env(FLOOR_UTILIZATION)]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
