# Every own check ends on one PASS or FAIL line, and exits non-zero on FAIL.
proc finish {verdict text} {
  global check_name
  puts "$verdict $check_name: $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc require_file {path what} {
  if {![file exists $path]} {
    finish FAIL "$what $path is missing"
  }
}
