# Load a level's database with both corners

set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl

# Kit libraries in the flavours the flow uses, and the SRAMs' views
proc corner_libraries {corner} {
  set dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  lappend files {*}[glob $dir/fakeram_256x*.lib]

  # The top times its partitions by their abstracts' views
  if {$::env(RATLINE_LEVEL) eq "ratline"} {
    set build [expr {[info exists ::env(RATLINE_BUILD)] ? $::env(RATLINE_BUILD) : "$::env(RATLINE_ROOT)/build"}]
    set name [dict get {SS slow FF fast} $corner]
    foreach part {lane frontend} {
      lappend files $build/$part/abstract/${part}_$name.lib
    }
  }
  return $files
}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach file [corner_libraries $tag] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(RATLINE_DB)
source $platform/setRC.tcl

# Settings of the level's flow, from its config.mk (or RATLINE_CONFIG) and
# the common one
proc flow_setting {name} {
  set config $::env(RATLINE_ROOT)/flow/$::env(RATLINE_LEVEL)/config.mk
  if {[info exists ::env(RATLINE_CONFIG)]} { set config $::env(RATLINE_CONFIG) }
  foreach file [list $config $::env(RATLINE_ROOT)/flow/common/asap7.mk] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export $name\\s*:?=\\s*(.*)\$" $text -> value]} {
      return [string trim $value]
    }
  }
  return ""
}
