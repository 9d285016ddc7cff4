set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc note {message} {
  puts "NOTE $message"
}

proc finish {check} {
  global failures
  if {$failures} {
    puts "check $check: $failures failures"
    exit 1
  }
  puts "check $check: pass"
}

proc microns {value} {
  format %.3f [expr {$value / 1000.0}]
}
