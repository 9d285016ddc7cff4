# SLOW AND FAST CORNERS
# The SRAM has one typical view, which serves both corners. Its SDC derate is 10% for that reason.
proc read_corner_libraries {corners} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner suffix} $corners {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $::env(TILE_VIEWS)/ttf_tile_[string tolower $suffix].lib
  }
}

proc open_top {odb {corners {slow SS fast FF}}} {
  global platform
  read_corner_libraries $corners
  read_db $odb
  set_dont_use [get_lib_cells $::env(TILE_DONT_USE)]
  source $platform/setRC.tcl
}

# TILE INSERTION DELAY
# The mean clock arrival at the tile's registers at one corner. The view's own report gives it for a tile with
# a tree. Otherwise the view is read: one written before the tile's tree has an ideal clock, and its arcs then
# assume no insertion at all.
proc tile_insertion {suffix} {
  set report $::env(TILE_VIEWS)/ttf_tile_[string tolower $suffix].rpt
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp {propagated clock} $text]} {
      if {![regexp {clock arrival min\s+[-0-9.]+, mean\s+([-0-9.]+)} $text -> mean]} {
        error "$report gives no mean clock arrival"
      }
      return $mean
    }
  }

  set view $::env(TILE_VIEWS)/ttf_tile_[string tolower $suffix].lib
  set channel [open $view]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
          $text -> value]} {
      error "$view has no $type on its clock pin"
    }
    lappend values $value
  }
  lassign $values earliest latest
  if {$earliest == 0} {
    return 0.0
  }
  return [expr {($earliest + $latest) / 2.0}]
}
