source flow/common/tile.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(TILE_VIEWS)

# PLACED TILE
# The views are written without input drivers, because write_timing_model would count the driver into every arc.
read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl
read_libraries $corner
set ::timing_model_view 1
read_sdc constraints/ttf_tile_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
set name ttf_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name ttf_tile $view_dir/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ttf_tile.lef
}
