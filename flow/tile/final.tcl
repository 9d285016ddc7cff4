source flow/common/tile.tcl
open_stage [file join $build 10_route.odb]
set block [ord::get_db_block]

# FILLER CELLS
# The gaps left by the taps and the logic are filled after routing, with decaps where they fit.
filler_placement $::env(TILE_FILL_CELLS)
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# Taps, fillers and decaps have no signal pin and stay out of the netlist.
save_stage [file join $build final.odb]
write_def [file join $build final.def]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
    if {![llength $signal_pins]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build final.v]

# PARASITICS
# The platform has one set of extraction rules, used at every corner. Extraction comes after the database and
# the DEF are written, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build final.spef]
