source flow/common/tile.tcl
source flow/tile/slice_report.tcl
set mode $::env(TILE_MODE)
open_stage [file join $build final.odb] {SS FF}
set block [ord::get_db_block]

# PARASITICS
# The SPEF of the final stage is read for each corner, since one read would annotate one corner only.
foreach scene {ss ff} {
  read_spef -corner $scene [file join $build final.spef]
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_$mode)

# TIMING
set timing [file join $build final_${mode}_timing.rpt]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $timing
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay min -scenes ss -group_path_count 5 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $timing
report_clock_skew -setup -scenes ss >> $timing
report_clock_skew -hold -scenes ff >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose >> $timing

# ELECTRICAL VIOLATORS
set electrical ""
set violators [file join $build final_${mode}_violators.rpt]
foreach check {max_slew max_capacitance max_fanout} {
  report_check_types -$check -violators -scenes {ss ff} > $violators
  set channel [open $violators]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  append electrical [format "%-16s %d violators\n" $check $count]
}

# SHIFT PATHS BEHIND CLOCK GATES
# In shift, scan_mode holds every ICG's SE at 1, and OpenSTA then passes no clock edge through the gate, so
# the registers behind the gates go untimed. Their chain links are timed for hold in func with scan_en free.
set free_hold ""
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set free_hold "with scan_en free\n[slack_summary {ss ff} min]"
  set_case_analysis 0 [get_ports scan_en]
}

# REPORT
set text "mode $mode, extracted parasitics (OpenRCX, the platform's rules)\n"
append text [slack_summary {ss ff}]
append text $free_hold
append text $electrical
append text [clock_arrival_summary clk]
append text "utilization [format %.1f%% [expr {100 * [utilization $block]}]]\n"
append text "[cell_summary $block]\n"
append text "[peak_memory]\n"
write_report final_$mode.rpt $text
if {$mode eq "func"} {
  write_report final_slice.rpt [slice_report $block $::env(TILE_SLICE_TOLERANCE_ROWS)]
}
