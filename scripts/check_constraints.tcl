# Constraint, macro and supply checks of a placed level
source $::env(RATLINE_ROOT)/scripts/load_level.tcl
set failures 0

proc result {name ok detail} {
  puts [format "%-44s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Record every object query in the SDC that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
set mode $::env(RATLINE_MODE)
set sdc $::env(RATLINE_ROOT)/constraints/$::env(RATLINE_LEVEL)_$mode.sdc
if {[info exists ::env(RATLINE_SDC)]} { set sdc $::env(RATLINE_SDC) }
puts "Checking $::env(RATLINE_DB) against [file tail $sdc]"
read_sdc $sdc
result "sdc: every query matches" [expr {![llength $::unmatched]}] [join $::unmatched "; "]

# Check that every endpoint is constrained and nothing else is amiss
proc setup_findings {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set lines [lsearch -all -inline -not [split [sta::redirect_string_end] "\n"] {*STA-1521*}]
  return [string trim [join $lines "\n"]]
}
set text [setup_findings]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so
# shift mode leaves the gated registers unclocked; signoff times them.
# Hold SE low at the gates alone to see what else remains.
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
if {$text ne "" && [llength $gates] && [sta::pin_sim_logic_value [lindex $gates 0]] eq "1"} {
  puts "Clock gates held open by SE: [lindex [split $text "\n"] 0] before SE is held low at [llength $gates] gates"
  set_case_analysis 0 $gates
  set text [setup_findings]
}

# check_setup counts an input that only a set_max_delay bounds (the
# resets into their synchronisers) as unconstrained; accept those bounds
set open {}
set bounded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend open $name
    continue
  }
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format end
  set bound [sta::redirect_string_end]
  if {[regexp {group path delay} $bound] && [regexp {\((MET|VIOLATED)\)} $bound]} {
    incr bounded
  } else {
    lappend open $name
  }
}
set others [lsearch -all -inline -not [split $text "\n"] {*unconstrained endpoints*}]
set others [lsearch -all -inline -regexp $others {^\S}]
set findings [concat $others $open]
result "sdc: check_setup clean" [expr {![llength $findings]}] \
  "[llength $open] unconstrained endpoints, $bounded bounded by set_max_delay alone [lrange $findings 0 3]"

# Hold macros to the die, the placement grid and each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set bad {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  # SRAMs sit on the rows' grid; a partition at the top only on the
  # manufacturing grid, since it keeps to the band pitch instead
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend bad "[$inst getName] off the placement grid"
    }
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend bad "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result "macros: inside, on the grid, apart" [expr {![llength $bad]}] [join $bad "; "]

# Every supply pin on a supply net of its kind, and each grid in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
  }
}
result "supplies: every pin connected" [expr {$loose == 0}] "$loose supply pins loose"

# Before legalisation the cells sit off their rails, so judge the grid alone
set legal [expr {![catch {check_placement}]}]
set scope [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$scope} message]}]
  result "supplies: $net grid connected" $ok [expr {$ok ? ($legal ? "with every cell" : "grid alone, cells not legalised yet") : $message}]
}

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
