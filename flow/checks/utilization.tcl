source flow/checks/verdict.tcl
set check_name utilization
set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_LIMIT)

require_file $database "the tile database"
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "ttf_tile"} {
  finish FAIL "$database holds [$block getName], not ttf_tile"
}

# CELL AREA
# Cells and taps over the core, as the placement figure of sign-off counts them. Filler and decap cells are
# both CORE SPACER in the ASAP7 LEF and fill what is left, so they are not counted.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$cells == 0 || $core_area == 0} {
  finish FAIL "$database has $cells cells and a core of $core_area dbu2"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
# The target is met when the figure rounds to it: 62% holds from 61.5% up to 62.5%. Under it the twelve copies
# cost die area, over it the tree and repair lose their room.
set figure [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * $limit}]
set text [format "%.1f%% (%.1f of %.1f um2 core, %d cells), target %.1f%% +/- 0.5" $figure \
  [expr {$cell_area / $micron / $micron}] [expr {$core_area / $micron / $micron}] $cells $target]
finish [expr {abs($figure - $target) <= 0.5 ? "PASS" : "FAIL"}] $text
