# FACING CLOCK PINS
# The clock pins of the registers that face each tile, by tile name in name order, with the registers as
# facing_registers in flow/top/clock_procs.tcl takes them.
proc facing_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[master_of $inst] eq "ttf_tile"} {
      dict set pins [$inst getName] {}
    }
  }
  dict for {register tile} [facing_registers $block] {
    dict lappend pins [$tile getName] [$register getName]/CLK
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $pins]] {
    dict set sorted $name [dict get $pins $name]
  }
  return $sorted
}
