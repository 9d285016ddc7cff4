source flow/common/tile.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(TILE_VIEWS)
set name ttf_tile_[string tolower $corner]

# TILE DATABASE
read_db $::env(TILE_DB)
read_libraries $corner
source $platform/setRC.tcl
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# PARASITICS AND CLOCKS
# A routed tile is extracted with the platform's rules, which serve every corner, and OpenSTA reads the result
# back from the SPEF. Its clock is propagated. A tile that is only placed has no tree yet, so its wires are
# estimated and its clock stays ideal.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/$name.spef
  read_spef $view_dir/$name.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# The views are written without input drivers, because write_timing_model would count the driver into every arc.
set ::timing_model_view 1
read_sdc constraints/ttf_tile_func.sdc

# VIEWS
write_timing_model -library_name $name -cell_name ttf_tile $view_dir/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ttf_tile.lef
}

# REPORT
# The top balances its trunk taps against the insertion delay seen from the clk pin.
set text "$corner, [expr {$routed ? "extracted parasitics, propagated clock" : "placement estimate, ideal clock"}]\n"

# A session with one corner names it "default".
append text [string map [list default [string tolower $corner]] [clock_arrival_summary clk]]
foreach {label ports} {"cand outputs" cand_* "scan outputs" scan_out*} {
  foreach side {max min} {
    set arrivals {}
    foreach path_end [find_timing_paths -to [get_ports $ports] -path_delay $side -group_path_count 1000 \
                        -endpoint_path_count 1] {
      lappend arrivals [sta::time_sta_ui [[$path_end path] arrival]]
    }
    set arrivals [lsort -real $arrivals]
    append text [format "%-12s clock to output %s: %6.1f to %6.1f ps over %d pins\n" $label $side \
      [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  }
}
set channel [open $view_dir/$name.rpt w]
puts -nonewline $channel $text
close $channel
puts $text
