read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttf_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    break
  }
}

# One row below the tile's spine edge, in the middle of the edge.
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 270}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation $x $y
    break
  }
}
write_db $::env(FAULT_OUTPUT)
