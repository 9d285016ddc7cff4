source flow/common/tile.tcl
source flow/tile/slice_report.tcl
open_stage [file join $build 7_place.odb] {SS FF}
set block [ord::get_db_block]
read_sdc $::env(TILE_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TILE_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, a lower-layer figure. The tree is routed high, so it is
# estimated as M5 (19 ohm/um), which keeps the builder from adding levels against wire it will not have.
# Dummy loads are left out because the builder stops with CTS-0118 on INVx3_ASAP7_75t_L in a session with
# two corners.
set_wire_rc -clock -layer $::env(TILE_CLOCK_RC_LAYER)
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(TILE_CLOCK_BUFFER) -buf_list $::env(TILE_CLOCK_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The func SDC is read again, so that the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
set before [slack_summary {ss ff}]

# SETUP AND HOLD REPAIR
# The func SDC holds scan_en and scan_mode at 0, and repair_design skips a constant net. Both are set free
# for it, since the scan_mode net to the 35 clock gates was otherwise left unbuffered (390 ps of slew).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)

# Hold is repaired with scan_en free, so that the chain links from QN to SI get their buffers along with
# the functional paths. The platform bars the HB delay cells with every *xp* cell. They are allowed for
# hold alone, since one does the work of two or three BUFx2 in less area, and a third of the hold buffers
# land in the full rows at the spine edge.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
set_case_analysis 0 [get_ports scan_en]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing [file join $build 8_cts_timing.rpt]
report_clock_latency -scenes ss > $timing
report_clock_latency -scenes ff >> $timing
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $timing
unset_case_analysis [get_ports scan_en]
set shift_hold [slack_summary ff min]
set_case_analysis 0 [get_ports scan_en]

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set text "utilization [format %.1f%% [expr {100 * [utilization $block]}]]\n"
append text "[cell_summary $block]\n"
append text "clock buffers $clock_buffers\n"
append text "before repair\n$before"
append text "after repair\n[slack_summary {ss ff}]"
append text "with scan_en free\n$shift_hold"
append text [clock_arrival_summary clk]
append text "[peak_memory]\n"
write_report 8_cts.rpt $text
write_report 8_cts_slice.rpt [slice_report $block $::env(TILE_SLICE_TOLERANCE_ROWS)]

save_stage [file join $build 8_cts.odb]
