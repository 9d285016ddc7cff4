source flow/checks/verdict.tcl
set check_name slice
source flow/tile/slice_report.tcl
set database $::env(CHECK_DATABASE)
set report $::env(CHECK_REPORT)
set tolerance $::env(CHECK_TOLERANCE_ROWS)

require_file $database "the tile database"
read_db $database
set block [ord::get_db_block]

# PLACEMENT
set text [slice_report $block $tolerance]
puts -nonewline $text
set summary [lindex [split [string trimright $text \n] \n] end]
if {[regexp {^slice placement: clean, (\d+) registers} $summary -> count]} {
  set placed "$count registers within $tolerance rows of their slots"
  set placed_ok 1
} elseif {[regexp {^slice placement: (\d+) of (\d+) registers out of place} $summary -> misses count]} {
  set placed "$misses of $count registers out of place"
  set placed_ok 0
} else {
  finish FAIL "unparsed slice report line: $summary"
}

# TIMING
# The slack comes from the tile's whole sign-off run, which must be of this very database.
package require json
set timing_ok 0
if {![file exists $report]} {
  set timing "no sign-off report $report"
} else {
  set channel [open $report]
  set data [json::json2dict [read $channel]]
  close $channel
  set hash [lindex [exec sha256sum $database] 0]
  set figures [expr {[dict exists $data figures] ? [dict get $data figures] : {}}]
  set inputs [expr {[dict exists $data inputs] ? [dict get $data inputs] : {}}]
  if {[dict exists $data early] && [dict get $data early] eq "true"} {
    set timing "$report is of an early run, which times nothing"
  } elseif {$hash ni [dict values $inputs]} {
    set timing "$report is of another database"
  } elseif {![dict exists $figures setup_slack_ns] || ![dict exists $figures hold_slack_ns]} {
    set timing "$report gives no setup_slack_ns or hold_slack_ns"
  } else {
    set setup [dict get $figures setup_slack_ns]
    set hold [dict get $figures hold_slack_ns]
    set timing [format "setup slack %.1f ps, hold slack %.1f ps" [expr {1000 * $setup}] [expr {1000 * $hold}]]
    set timing_ok [expr {$setup >= 0 && $hold >= 0}]
  }
}
finish [expr {$placed_ok && $timing_ok ? "PASS" : "FAIL"}] "$placed, $timing"
