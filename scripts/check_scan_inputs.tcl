# Scan inputs reach only scan data pins
#
# The top's func mode sets a false path to each lane's scan_in pins. It
# holds if every scan_in port of the lane reaches, through buffers and
# inverters only, the SI pins of scan flops whose SE pins are driven,
# through buffers only, from the scan_en port: with scan_en at 0 in func
# mode, no register then loads a value from scan_in.

source [file dirname [info script]]/check_common.tcl
read_db $::env(RATLINE_DB)
set block [ord::get_db_block]

# Buffers and inverters by master name
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB[0-9])} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Walk back from a net through buffers to a port
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} { return "" }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

set ports 0
set sinks 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  incr ports
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master]} {
        lappend pending [output_net $inst]
        continue
      }
      if {![string match SDF* [$master getName]] || $pin ne "SI"} {
        result "lane: [$bterm getName] reaches a data pin" 0 "[$inst getName]/$pin ([$master getName])"
        continue
      }
      set enable [source_port [[$inst findITerm SE] getNet]]
      if {$enable ne "scan_en"} {
        result "lane: [$bterm getName] reaches an unswitched SI" 0 "[$inst getName]/SE not driven from scan_en through buffers"
        continue
      }
      incr sinks
    }
  }
}
result "lane: scan inputs" [expr {$ports > 0 && $::failures == 0}] "$ports scan_in ports reaching $sinks SI pins switched by scan_en"
finish
