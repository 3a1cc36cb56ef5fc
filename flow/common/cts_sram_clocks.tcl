# SRAM clock pins off the tree builder

# The builder puts the SRAMs on a macro tree of their own, clocked well ahead
# of the flops, which costs hold buffers on every SRAM input. Take their clock
# pins off the net here; the post-tree hook hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
