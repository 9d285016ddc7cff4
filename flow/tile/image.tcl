source flow/common/tile.tcl
read_db [file join $build 7_place.odb]
set block [ord::get_db_block]

# OUTLINES
# The picture is drawn by KLayout from the outlines of the die, the cells, the slice registers and the pins.
set outlines [file join $build 7_place_outlines.txt]
set channel [open $outlines w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[odb::dbStringProperty_find $inst slice_field] ne "NULL"} {
    set kind slice
  } elseif {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    set kind tap
  } else {
    set kind cell
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel

exec $::env(PYTHON_EXE) flow/tile/image.py $outlines [file join $build ttf_tile_placed.png]
