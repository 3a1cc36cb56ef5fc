# Lane, ahead of the clock tree: clock gates to SLVT, then the SRAM clock
# pins off the net (flow/common/cts_sram_clocks.tcl)
#
# The gates sit on the builder's macro tree, ahead of their gated trees;
# each gate's delay adds to the insertion that the OCV acts on and to the
# lead of the gate's clock over the flops that launch its enable.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9p]+(DC)?)_ASAP7_75t_L$} $master -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    error "no SLVT twin of $master"
  }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped == 0} {
  error "no LVT clock gate found to swap"
}
utl::info FLW 979 "Clock gates to SLVT: $swapped"
source $::env(RATLINE_ROOT)/flow/common/cts_sram_clocks.tcl
