source flow/common/tile.tcl
source flow/top/corners.tcl
open_top $::env(TOP_ROUTED).odb
set block [ord::get_db_block]

# FILLER
# Fill goes in after routing, so the router never has to work round it. Every threshold voltage needs fill of its
# own, since the rows take the implant of the cells next to the gap (DPL-0050 otherwise).
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL DATABASE, DEF AND NETLIST
# The netlist leaves out the cells that have no function (taps and fill).
save_stage $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/final.v

# PARASITICS
# The platform's OpenRCX rules give one set of parasitics, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
if {![file exists $build/final.spef]} {
  error "no parasitics were extracted"
}
