source flow/checks/verdict.tcl
set check_name channels
set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_LIMIT)

require_file $database "the top database"
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttf_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $tiles] != 12} {
  finish FAIL "$database has [llength $tiles] tiles, not 12"
}

# NEIGHBOURS
# Two tiles are neighbours in x when their outlines overlap in y and no tile lies between them, and alike in y.
# The rows face each other across the spine, which is no channel, so a y neighbour must be on the same side of
# the spine axis.
set die [$block getDieArea]
set axis [expr {([$die yMin] + [$die yMax]) / 2.0}]
set channels {}
foreach tile $tiles {
  lassign $tile name x0 y0 x1 y1
  set east ""
  set north ""
  foreach other $tiles {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name} continue
    if {$oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x0} {
      if {$east eq "" || $ox0 < [lindex $east 1]} {
        set east [list $other_name $ox0]
      }
    }
    if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y0 && ($oy0 > $axis) == ($y0 > $axis)} {
      if {$north eq "" || $oy0 < [lindex $north 1]} {
        set north [list $other_name $oy0]
      }
    }
  }
  if {$east ne ""} {
    lappend channels [list x $name [lindex $east 0] [expr {([lindex $east 1] - $x1) / $micron}]]
  }
  if {$north ne ""} {
    lappend channels [list y $name [lindex $north 0] [expr {([lindex $north 1] - $y1) / $micron}]]
  }
}
if {![llength $channels]} {
  finish FAIL "no two tiles are neighbours"
}

set widest [lindex [lsort -real -decreasing -index 3 $channels] 0]
set narrowest [lindex [lsort -real -increasing -index 3 $channels] 0]
set counts [format "%d in x, %d in y" [llength [lsearch -all -index 0 $channels x]] \
  [llength [lsearch -all -index 0 $channels y]]]
lassign $widest axis_name from to width
lassign $narrowest - narrow_from narrow_to narrow_width
if {$narrow_width < 0} {
  finish FAIL [format "%s and %s overlap by %.2f um" $narrow_from $narrow_to [expr {-$narrow_width}]]
}
set text [format "widest %.2f um in %s, between %s and %s, narrowest %.2f um (%s), at most %.1f um" \
  $width $axis_name $from $to $narrow_width $counts $limit]
finish [expr {$width <= $limit ? "PASS" : "FAIL"}] $text
