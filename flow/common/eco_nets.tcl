# Nets of an ECO's touched cells

# Take the wires off every signal net of a cell that moved or changed its
# master since the tables were taken, so that the incremental global route
# routes them again; return their count
proc unroute_touched_nets {old_places old_masters} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $old_places $name]
        && [dict get $old_places $name] eq [$inst getLocation]
        && [dict get $old_masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}
