source flow/common/tile.tcl
open_stage [file join $build 3_pdn.odb]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLOPS
# SDFH keeps the QN output of DFFHQN, so the functional path keeps its polarity. Only the chain inverts at
# every flop, which the shift test allows for. SI stays open until the chains are stitched after placement.
lassign [swap_scan_flops $block $scan_enable] swapped kept

# REPORT
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    incr gates
  }
}
set text "scan flops         $swapped\n"
append text "synchronizer flops $kept\n"
append text "clock gates        $gates\n"
append text "cell area          [format %.1f [scan_cell_area $block]] um2\n"
write_report 4_scan.rpt $text

save_stage [file join $build 4_scan.odb]
