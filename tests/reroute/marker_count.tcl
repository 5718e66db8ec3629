# The reroute stage's marker count (proc marker_count in flow/reroute_route.tcl, read from
# that file): a report with two markers must count 2, so that the stage fails on it; an
# empty report counts 0; a missing report is an error. The two-marker case is written in
# the detailed router's report format (tests/cases/reroute_drc_two_markers.rpt).
# usage: tclsh tests/reroute/marker_count.tcl (from the repository's top)
set file [open flow/reroute_route.tcl]
set lines [split [read $file] "\n"]
close $file
set first [lsearch -glob $lines "proc marker_count *"]
if {$first < 0} {
  error "marker_count: proc not found in flow/reroute_route.tcl"
}
set body ""
foreach line [lrange $lines $first end] {
  append body $line "\n"
  if {[info complete $body]} {
    break
  }
}
eval $body
if {[info procs marker_count] eq ""} {
  error "marker_count: proc not defined"
}
set failed 0
foreach {case expected} {tests/cases/reroute_drc_two_markers.rpt 2 tests/cases/reroute_drc_empty.rpt 0} {
  set count [marker_count $case]
  if {$count != $expected} {
    puts "marker_count: $case counts $count, expected $expected"
    set failed 1
  } else {
    puts "marker_count: $case counts $count, as expected"
  }
}
if {![catch {marker_count tests/cases/no_such_report.rpt} message]} {
  puts "marker_count: a missing report did not fail"
  set failed 1
} else {
  puts "marker_count: a missing report fails ($message)"
}
exit $failed
