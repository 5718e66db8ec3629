# Detailed routing of an ECO session's edits (flow/eco.tcl), with antenna rounds in the later sessions
# The router runs on a database read fresh in each session. On full-11's
# database a pass stopped with DRT-1231 (a pin without an access point) at a reset pin of
# a net that the ECO had not touched. On full-12's, a second pass in the same session
# after that stop kept the 1,113 markers of the stopped pass through 14 passes that
# routed nothing. So a stop with DRT-1231 sends the named nets' wires away, writes the
# database back and ends with exit code 3, and flow/eco.sh runs this script again.
source flow/config.tcl
source flow/closing.tcl
set_thread_count $threads

set session $::env(ECO_SESSION)
set edit_db $build/eco_${session}_edit.odb
set eco_db $build/eco_$session.odb
# the antenna round is done once, and a pass after it needs none
set antenna_done $build/eco_${session}_antenna.done
read_libraries
read_db $edit_db
# Clock nets may use met2 from global routing on: with the leaves' many short nets on
# met3 and met4 alone, global routing overflowed at the SRAM pin edges (run full-14)
set_routing_layers -signal $signal_layers -clock met2-met4

set route_arguments [list \
  -droute_end_iter $route_iterations \
  -output_drc $build/reports/route_drc_eco_$session.rpt \
  -verbose 1]

source flow/guides.tcl
proc route_or_retry {arguments} {
  global edit_db
  clear_guide_congestion
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set nets [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
      set iterm [[ord::get_db_block] findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin_name, which is not found"
      }
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  if {[dict size $nets] == 0} {
    error $message
  }
  puts "ECO: detailed routing stopped on pins without an access point; the wires of [dict keys $nets] go, and routing runs again in a new session"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $edit_db
  exit 3
}

route_or_retry $route_arguments

# Rerouted long nets can break the antenna rule again. Up to three rounds in the fast
# session: each round reruns detailed routing over the whole block, about 20 minutes
# in run full-10, and run full-19's one round left 25 nets. The diodes load their nets,
# so the electrical session's slew repair comes after them (a trial that ran the rounds last
# left 520 diode pins over 1.5 ns at ss). The count of rounds done is kept in a file,
# since a stop on pins without an access point starts a new session.
set diode sky130_fd_sc_hd__diode_2
# The electrical session reroutes the nets of its slew repair (51 in run full-21, which
# left 4 nets over the antenna ratio on met3): up to two rounds there, and in the typical
# and final sessions, which reroute the nets of their hold buffers and repairs.
set antenna_rounds [dict get $eco_antenna_rounds $session]
if {$antenna_rounds > 0} {
  while {1} {
    set done 0
    if {[file exists $antenna_done]} {
      set done [string trim [read [set file [open $antenna_done]]]]
      close $file
    }
    if {$done >= $antenna_rounds || ![check_antennas]} {
      break
    }
    repair_antennas $diode -iterations 1 -ratio_margin 30
    set file [open $antenna_done w]
    puts $file [expr {$done + 1}]
    close $file
    route_or_retry $route_arguments
  }
}

# Markers in the router's report, one "violation type" line each; a missing report fails
proc marker_count {report} {
  if {![file exists $report]} {
    error "ECO: no detailed-routing report $report"
  }
  set file [open $report]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}
# The closing session is the last to route before the finish stage, and a trial of it on
# run full-30's database left 14 markers after its passes: further passes while any are
# left. Markers still left after them are reported here and judged by sign-off's DRC.
set marker_rounds 0
if {[dict exists $eco_marker_rounds $session]} {
  set marker_rounds [dict get $eco_marker_rounds $session]
}
set drc_report $build/reports/route_drc_eco_$session.rpt
for {set round 1} {$round <= $marker_rounds} {incr round} {
  set markers [marker_count $drc_report]
  puts "ECO: $markers markers after detailed routing of session $session"
  if {$markers == 0} {
    break
  }
  route_or_retry $route_arguments
}
# Counted after every session, so that the log shows what each session leaves; the
# reroute stage routes once more and fails on markers left after the final session
puts "ECO: [marker_count $drc_report] markers left by session $session"

global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "Design has unrouted nets after the ECO"
}
write_db $eco_db
