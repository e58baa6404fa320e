# Self-test of flow/lib/router_report.tcl on the reports in
# tests/cases/router_report: the check passes an empty report with a count
# of 0 and fails on violations, on a count that differs from the report,
# on a line that it cannot parse and on a missing report.
source flow/lib/router_report.tcl
set dir tests/cases/router_report
set cases [list \
  [list clean.rpt 0 pass] \
  [list clean.rpt 1 fail] \
  [list two.rpt 2 fail] \
  [list two.rpt 0 fail] \
  [list unparsed.rpt 1 fail] \
  [list missing.rpt 0 fail]]
set errors 0
foreach case $cases {
  lassign $case file count want
  if {[catch {check_router_report $dir/$file $count} message]} {
    set got fail
  } else {
    set got pass
    set message ""
  }
  if {$got ne $want} {
    incr errors
    puts "router-report: $file with a count of $count: $got, expected $want $message"
  } else {
    puts "router-report: $file with a count of $count: $got as expected $message"
  }
}
if {[llength [read_router_report $dir/two.rpt]] != 2} {
  incr errors
  puts "router-report: two.rpt does not read as two violations"
}
if {$errors} {
  puts "router-report: FAIL ($errors cases)"
  exit 1
}
puts "router-report: PASS ([llength $cases] cases)"
