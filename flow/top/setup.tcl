# SLOW CORNER
source $platform/liberty_suppressions.tcl
read_libraries SS
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TILE_VIEWS)/ttf_tile_ss.lib
set_dont_use [get_lib_cells $::env(TILE_DONT_USE)]
