# B0 swaps onto a routed database

# Apply the swaps listed in RATLINE_B0_DIR/swaps.txt to a fresh read of
# RATLINE_DB and write RATLINE_B0_DIR/6_final.odb. The fresh database has
# no global router attached: in a session where the router is set up, each
# swapMaster takes the wires off the cell's nets (10,096 nets on the lane's
# trial round), while a plain swap between flavours keeps them.
proc apply_swaps {input out} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $input
  set block [[$db getChip] getBlock]
  set handle [open $out/swaps.txt]
  set lines [split [read $handle] \n]
  close $handle

  # Swap each listed cell, from the master that the list names
  set nets [dict create]
  set swapped 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} {
      error "b0_apply: unparsed line in $out/swaps.txt: $line"
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "b0_apply: no instance $name in $input"
    }
    if {[[$inst getMaster] getName] ne $old} {
      error "b0_apply: $name is [[$inst getMaster] getName] in $input, not $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      error "b0_apply: $new is missing or not a swap for $old"
    }
    # Swap under a dont_touch flag that an earlier round's session left
    # in its database, and keep the flag
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
      error "b0_apply: swapMaster refused $name to $new"
    }
    $inst setDoNotTouch $kept
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    incr swapped
  }

  # Check that every net of a swapped cell kept its wires
  set bare 0
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
      incr bare
    }
  }
  puts "b0_apply: $swapped cells swapped, [dict size $nets] nets on them, $bare without wires"
  if {$bare > 0} {
    error "b0_apply: $bare nets lost their wires"
  }
  odb::write_db $db $out/6_final.odb
  puts "b0_apply: wrote $out/6_final.odb"
}

if {[info exists ::env(RATLINE_B0_APPLY)]} {
  apply_swaps [file normalize $::env(RATLINE_DB)] [file normalize $::env(RATLINE_B0_DIR)]
}
