source flow/checks/verdict.tcl
set check_name slvt
set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_LIMIT)

require_file $database "the database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# STANDARD CELLS
# Taps, fillers and decaps are left out. They carry no logic, and the flow places them in one flavour by
# position, so counting them would only dilute the share. Macros and hardened blocks are not standard cells.
set cells 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {[llength $unknown]} {
  finish FAIL "$level: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {!$cells} {
  finish FAIL "$level: no standard cells in $database"
}
set figure [expr {100.0 * $slvt / $cells}]
set text [format "%s %.1f%% (%d of %d cells), at most %.1f%%" $level $figure $slvt $cells [expr {100.0 * $limit}]]
finish [expr {$figure <= 100.0 * $limit ? "PASS" : "FAIL"}] $text
