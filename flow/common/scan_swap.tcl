# Scan flops in place of plain ones

# Swap every DFFHQNx<n> for SDFHx<n> of the same flavour, keeping its name,
# and tie SE to scan_en; synchroniser stages stay plain
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  if {[string match $::env(SCAN_KEEP_PLAIN) [$inst getName]]} {
    incr kept
    continue
  }
  set scan [$db findMaster SDFHx${drive}_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped, $kept kept plain"
