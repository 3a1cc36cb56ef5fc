# M6 shapes of a net's routed wire

# Return the net's M6 wire and via boxes as {x0 y0 x1 y1} in DBU
proc m6_wire_rects {net m6} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set rects {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          utl::error FLW 955 "Net [$net getName] has a generated via; only tech vias are read"
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m6} {
            lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m6} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $rects]
}
