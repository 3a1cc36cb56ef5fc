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

# Size the core for the target utilisation and aspect (height over width)
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(FLOOR_ASPECT))}]
set core_height [expr {$core_width * $::env(FLOOR_ASPECT)}]

# Round the die to the band pitch in y and to 0.432 um in x
set margin 1.08
set band 5.76
set die_width [expr {0.432 * round(($core_width + 2 * $margin) / 0.432)}]
set die_height [expr {$band * round(($core_height + 2 * $margin) / $band)}]
set core_right [expr {$margin + 0.054 * floor(($die_width - 2 * $margin) / 0.054 + 1e-6)}]
set core_top [expr {$margin + 0.27 * floor(($die_height - 2 * $margin) / 0.27 + 1e-6)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
puts [format "Outline: cells %.1f um2, macros %.1f um2, target %.0f%%" $cell_area $macro_area $::env(FLOOR_UTILIZATION)]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
