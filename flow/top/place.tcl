source flow/common/tile.tcl
read_db $build/3_pdn.odb
source flow/top/setup.tcl
read_sdc constraints/ttf_top_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN FLOPS
# Every plain flop but the synchronizer stages becomes the scan flop of the same drive, as in the tile.
# SI stays open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [swap_scan_flops $block $scan_enable] swapped kept
puts "scan flops: $swapped"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
# repair_design leaves nets under case analysis alone, so scan_en and scan_mode are released while it buffers
# their fanout, and held at their functional value again after it. Extraction found 495 ps of slew at the far
# pins of an arbiter net of 48 loads that the estimate had passed (r10): its wire ran 150 um on M2 and M3. A
# fanout limit of 20, wires cut at 80 um and a 20% slew and capacitance margin make the buffer trees local.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set_max_fanout 20 [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# SUPPLY CHECK
# The platform gives M8 and M9 no resistance, which stops the grid check, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/4_place.odb
write_def $build/4_place.def

# REPORTS
with_output_to_variable paths {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set text "[timing_summary]\n"
append text "utilization [format %.1f [expr {100 * [utilization $block]}]]%\n\n$paths"
write_report 4_place_timing.rpt $text
