# The reroute stage's reading of check_antennas' report (proc antenna_report_nets in
# flow/antenna.tcl): a report of two nets gives both names, escapes kept as odb keeps
# them; a report that names fewer nets than the count, and a missing report, are errors.
# The case is written in check_antennas' report format (tests/cases/antenna_two_nets.rpt).
# usage: tclsh tests/reroute/antenna_nets.tcl (from the repository's top)
source flow/antenna.tcl
if {[info procs antenna_report_nets] eq ""} {
  error "antenna_nets: proc antenna_report_nets not defined in flow/antenna.tcl"
}
set failed 0
set case tests/cases/antenna_two_nets.rpt
set names [antenna_report_nets $case 2]
set expected [list net_a {u_unit\/link\[82\]\[1\]}]
if {$names ne $expected} {
  puts "antenna_nets: $case gives {$names}, expected {$expected}"
  set failed 1
} else {
  puts "antenna_nets: $case gives {$names}, as expected"
}
foreach {report count} [list $case 3 tests/cases/no_such_report.rpt 1] {
  if {![catch {antenna_report_nets $report $count} message]} {
    puts "antenna_nets: $report with a count of $count did not fail"
    set failed 1
  } else {
    puts "antenna_nets: $report with a count of $count fails ($message)"
  }
}
exit $failed
