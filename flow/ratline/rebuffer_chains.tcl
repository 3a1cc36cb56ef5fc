# Rebuffer chains

# Return the rebuffer cells that sit between two buffers with one load
proc rebuffer_chain_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} continue
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set driver [$in getFirstOutput]
    if {[llength $loads] != 1 || $driver eq "NULL"} continue
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]
        && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
