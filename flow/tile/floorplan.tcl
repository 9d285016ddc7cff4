source flow/common/tile.tcl
read_netlist $::env(TILE_NETLIST)
set block [ord::get_db_block]
mark_synchronizers $block $::env(TILE_NETLIST)

# OUTLINE
# The core holds the cell area with scan flops, grown for the clock tree and repair, at the target
# utilization. The die, core margin included, has the 1:1.6 aspect, which sets its width by a quadratic.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set scan_area [scan_cell_area $block]
set core_area [expr {$scan_area * $::env(TILE_GROWTH) / $::env(TILE_UTILIZATION)}]
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_CORE_MARGIN)
set b [expr {-2 * $margin * (1 + $aspect)}]
set c [expr {4 * $margin * $margin - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [expr {ceil(($width - 2 * $margin) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($aspect * $width - 2 * $margin) / $row_height - 1e-6) * $row_height}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# PIN ORDER
# Every pin is on the bottom edge, which faces the spine. The clock and the scan controls sit in the middle,
# with the seed bus, the gather windows and lane A of the replay bus on their left, and lane B, the mass
# windows and the candidate on their right.
set left_groups {
  {tile_index} {scan_in} {seed_valid} {seed_rank} {seed_data 0 63} {seed_data 64 127}
  {cfg_cone_r2} {cfg_annulus_r2} {cfg_dz_max}
  {replay_first} {replay_last} {replay_valid 0 0} {replay_data 0 63}
}
set middle_groups {
  {rst_n} {scan_en} {clk} {scan_mode}
}
set right_groups {
  {replay_valid 1 1} {replay_data 64 127} {cfg_m2_min} {cfg_m2_max} {cfg_pt2_min} {cfg_pt2_max}
  {cand_valid} {cand_data} {scan_out}
}

set bus_bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict set bus_bits $bus $bit $name
}

proc group_pins {groups} {
  upvar bus_bits bus_bits
  set names {}
  foreach group $groups {
    lassign $group bus first last
    if {![dict exists $bus_bits $bus]} {
      error "pin group $bus matches no port of [[ord::get_db_block] getName]"
    }
    set bits [lsort -integer [dict keys [dict get $bus_bits $bus]]]
    foreach bit $bits {
      if {$first ne "" && ($bit < $first || $bit > $last)} continue
      lappend names [dict get $bus_bits $bus $bit]
      dict unset bus_bits $bus $bit
    }
    if {![dict size [dict get $bus_bits $bus]]} {
      dict unset bus_bits $bus
    }
    lappend names ""
  }
  return $names
}

set left [group_pins $left_groups]
set middle [group_pins $middle_groups]
set right [group_pins $right_groups]
if {[dict size $bus_bits]} {
  error "ports without a place in the pin order: [dict keys $bus_bits]"
}

# PIN PLACEMENT
# Neighbouring pins alternate between M3 and M5, so each layer sees twice the slot pitch. A blank slot
# separates the groups. place_pin moves each pin onto the nearest track of its layer.
suppress_message PPL 70
set pitch $::env(TILE_PIN_PITCH)
set slots [concat $left $middle $right]
set first_x [expr {$width / 2 - ([llength $left] + [llength $middle] / 2.0) * $pitch}]
if {$first_x < $margin || $first_x + [llength $slots] * $pitch > $width - $margin} {
  error "[llength $slots] pin slots at $pitch um do not fit the $width um edge"
}
set layers [lmap name $::env(TILE_PIN_LAYERS) {[ord::get_db_tech] findLayer $name}]
set placed 0
foreach name $slots {
  set x [expr {$first_x + $placed * $pitch}]
  incr placed
  if {$name eq ""} continue
  set layer [lindex $layers [expr {$placed % 2}]]
  set pin_width [expr {[$layer getWidth] / 1000.0}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x 0] \
    -pin_size [list $pin_width [expr {2 * $row_height}]] -force_to_die_boundary
}

# REPORT
set text "die            [format %.3f $width] x [format %.3f $height] um\n"
append text "core           [format %.3f $core_width] x [format %.3f $core_height] um,\
  [format %.1f [expr {$core_width * $core_height}]] um2\n"
append text "scan cell area [format %.1f $scan_area] um2,\
  [format %.1f%% [expr {100 * $scan_area / ($core_width * $core_height)}]] of the core\n"
append text "rows           [llength [$block getRows]]\n"
append text "pins           [llength [lsearch -all -not -exact $slots ""]] on the bottom edge,\
  from x = [format %.3f $first_x] to [format %.3f [expr {$first_x + [llength $slots] * $pitch}]] um\n"
write_report 2_floorplan.rpt $text

save_stage [file join $build 2_floorplan.odb]
