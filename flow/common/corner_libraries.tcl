# One corner's libraries

# Read the kit cells in the flavours the flow uses, and the SRAMs' views,
# for one corner (SS, TT or FF)
proc read_corner_libraries {tag} {
  set dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $dir/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  foreach file [glob $dir/fakeram_256x*.lib] {
    read_liberty $file
  }
}
