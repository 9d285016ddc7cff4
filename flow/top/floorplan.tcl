source flow/common/tile.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/ttf_tile.lef
read_verilog $build/1_synth.v
link_design ttf_top
source flow/top/setup.tcl
read_sdc constraints/ttf_top_func.sdc

set block [ord::get_db_block]
mark_synchronizers $block $build/1_synth.v

# DIE
set tile_master [[ord::get_db] findMaster ttf_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set margin 1.08
set channel 4.0
set east_strip 6.0
set least_west_strip 48.0
set least_spine 27.0

# Timing-driven placement keeps the arbiter and the collection chain's east end beside the last tile column,
# so a 15 um east strip stayed nearly empty (r10c). It now holds only the tau output buffers, and the spine
# keeps the 27 um that routed, so the 9 um go to the west strip.
set tile_span [expr {6 * $tile_width + 5 * $channel}]
set least_width [expr {$least_west_strip + $tile_span + $east_strip + 2 * $margin}]
set least_height [expr {2 * $tile_height + $least_spine + 2 * $margin}]

# The die is kept at exactly 2:1 on whole rows, and the spare width and height go to the west strip and the spine.
set rows [expr {int(ceil(max($least_width / 2, $least_height) / 0.27))}]
set die_height [expr {$rows * 0.27}]
set die_width [expr {2 * $die_height}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin $core_right $core_top"
source $platform/openRoad/make_tracks.tcl

set west_strip [expr {$core_right - $margin - $tile_span - $east_strip}]
set spine_axis [expr {$die_height / 2}]
puts [format "die %.2f x %.2f um, west strip %.2f um, spine %.2f um" \
  $die_width $die_height $west_strip [expr {$core_top - $margin - 2 * $tile_height}]]

# TILES
# Rank k sits in column 5 - k/2 from the west, in the north row (R0) for even k and the south row (MX) for odd k,
# so that rank 0 is next to the tau outputs at the east end of the collection chain.
set ranks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ttf_tile"} continue
  if {![regexp {(\d+)} [$inst getName] -> rank]} {
    error "no rank in tile instance [$inst getName]"
  }
  lappend ranks $rank
  set x [expr {$margin + $west_strip + (5 - $rank / 2) * ($tile_width + $channel)}]
  if {$rank % 2 == 0} {
    place_macro -macro_name [$inst getName] -location "$x [expr {$core_top - $tile_height}]" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "$x $margin" -orientation MX
  }
}
if {[lsort -integer $ranks] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
  error "tile ranks found: [lsort -integer $ranks]"
}

# SRAMS
# Sectors 0-3 form the 2 x 2 block north of the spine and 4-7 the one south of it, west column first and the
# outer row first. Every SRAM is mirrored (MY) so that its pins, all on its west edge, face the spine mouth.
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_channel 10.0

set sectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {[\[_](\d)(?:\]|\.|/|$)} [string map {\\ {}} [$inst getName]] -> sector]} {
    error "no sector in SRAM instance [$inst getName]"
  }
  lappend sectors $sector
  set column [expr {($sector % 4) / 2}]
  set row [expr {$sector % 2}]
  set x [expr {$margin + $column * ($sram_width + $sram_channel)}]
  # A north SRAM asks for one M4 track of room, since the snap to the track grid could lift it past the core.
  if {$sector < 4} {
    set y [expr {$core_top - ($row + 1) * $sram_height - 0.048}]
  } else {
    set y [expr {$margin + $row * $sram_height}]
  }
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation MY
}
if {[lsort -integer $sectors] ne {0 1 2 3 4 5 6 7}} {
  error "SRAM sectors found: [lsort -integer $sectors]"
}

# MACRO CHECK
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}

# KEEP-OUTS
# The channels between tiles carry only routing and the supply, so each is blocked over the full tile height,
# with half a channel outside the end tiles. The spine edge keeps only four rows clear, so that the spine
# registers sit next to the tile pins. Each SRAM keeps 2 um clear at its sides and four rows above and below.
set side_keep_out [expr {$channel / 2}]
set edge_keep_out 1.08

proc keep_out {x0 y0 x1 y1} {
  global margin core_right core_top
  set x0 [expr {max($x0, $margin)}]
  set y0 [expr {max($y0, $margin)}]
  set x1 [expr {min($x1, $core_right)}]
  set y1 [expr {min($y1, $core_top)}]
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

foreach row {north south} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ttf_tile"} continue
    set box [$inst getBBox]
    set north [expr {[$box yMin] > [ord::microns_to_dbu $spine_axis]}]
    if {$north == ($row eq "north")} {
      lappend boxes [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  lassign [lindex $boxes 0] row_west bottom
  lassign [lindex $boxes end] - - row_east top
  keep_out [expr {$row_west - $side_keep_out}] $bottom $row_west $top
  keep_out $row_east $bottom [expr {$row_east + $side_keep_out}] $top
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    keep_out [lindex $boxes $i-1 2] $bottom [lindex $boxes $i 0] $top
  }
  if {$row eq "north"} {
    keep_out [expr {$row_west - $side_keep_out}] [expr {$bottom - $edge_keep_out}] \
      [expr {$row_east + $side_keep_out}] $bottom
  } else {
    keep_out [expr {$row_west - $side_keep_out}] $top \
      [expr {$row_east + $side_keep_out}] [expr {$top + $edge_keep_out}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lassign [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [[$inst getBBox] $edge]}] x0 y0 x1 y1
  keep_out [expr {$x0 - $side_keep_out}] $y0 $x0 $y1
  keep_out $x1 $y0 [expr {$x1 + $side_keep_out}] $y1
  keep_out [expr {$x0 - $side_keep_out}] [expr {$y0 - $edge_keep_out}] [expr {$x1 + $side_keep_out}] $y0
  keep_out [expr {$x0 - $side_keep_out}] $y1 [expr {$x1 + $side_keep_out}] [expr {$y1 + $edge_keep_out}]
}

# ROWS AND TAPS
# The tap halo cuts the rows to the same keep-outs, so no row is left in a channel.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $side_keep_out \
  -halo_width_y $edge_keep_out

# PINS
set north_band "[expr {$spine_axis + 1.5}]-[expr {$spine_axis + 30}]"
set south_band "[expr {$spine_axis - 30}]-[expr {$spine_axis - 1.5}]"
set axis_band "[expr {$spine_axis - 1}]-[expr {$spine_axis + 1}]"
set_io_pin_constraint -pin_names {clk rst_n} -region left:$axis_band
set_io_pin_constraint -pin_names [get_ports trk_a_*] -region left:$north_band
set_io_pin_constraint -pin_names [get_ports trk_b_*] -region left:$south_band
set_io_pin_constraint -pin_names [get_ports tau_*] -region right:[expr {$spine_axis - 20}]-[expr {$spine_axis + 20}]
set_io_pin_constraint -pin_names [get_ports ring_*] -region top:0-30
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:0-30
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TIE CELLS
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage $build/2_floorplan.odb
