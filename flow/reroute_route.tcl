# Detailed routing of the reroute stage (flow/reroute.tcl), in a session of its own as in
# the ECO (flow/eco_route.tcl gives the reasons for the DRT-1231 retry), then antenna
# rounds until no net breaks the rule. The stage fails when detailed routing leaves a
# marker.
source flow/config.tcl
set_thread_count $threads

set edit_db $build/reroute_edit.odb
set reroute_db $build/reroute.odb
set antenna_done $build/reroute_antenna.done
set drc_report $build/reports/route_drc_reroute.rpt
read_libraries
read_db $edit_db
set_routing_layers -signal $signal_layers -clock met2-met4

set route_arguments [list \
  -droute_end_iter $route_iterations \
  -output_drc $drc_report \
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
  puts "reroute: detailed routing stopped on pins without an access point; the wires of [dict keys $nets] go, and routing runs again in a new session"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $edit_db
  exit 3
}

# Markers in the router's report, one "violation type" line each; a missing report fails
proc marker_count {report} {
  if {![file exists $report]} {
    error "reroute: no detailed-routing report $report"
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

route_or_retry $route_arguments

# Antenna rounds: while nets break the antenna rule, a diode beside every gate of each
# such net (flow/antenna.tcl) and one more detailed-routing pass, up to
# $reroute_antenna_rounds rounds in all. The count of rounds done is kept in a file, since
# a stop on pins without an access point starts a new session. This stage is the last to
# route, so the log names the nets left over the ratio, which sign-off's antenna check
# then judges.
source flow/antenna.tcl
set reroute_antenna_rounds 4
while {1} {
  set done 0
  if {[file exists $antenna_done]} {
    set file [open $antenna_done]
    set done [string trim [read $file]]
    close $file
  }
  set names [antenna_nets $build/reports/antenna_reroute_$done.rpt]
  set antenna_nets [llength $names]
  puts "reroute: $antenna_nets nets over the antenna ratio after $done antenna rounds: $names"
  if {$antenna_nets == 0 || $done >= $reroute_antenna_rounds} {
    break
  }
  set diodes [protect_nets $names [expr {$done + 1}]]
  puts "reroute: antenna round [expr {$done + 1}]: $diodes diodes on $antenna_nets nets"
  set file [open $antenna_done w]
  puts $file [expr {$done + 1}]
  close $file
  route_or_retry $route_arguments
}
if {$antenna_nets > 0} {
  puts "reroute: $antenna_nets nets still break the antenna rule after $reroute_antenna_rounds rounds"
}

set markers [marker_count $drc_report]
puts "reroute: $markers markers after detailed routing"
if {$markers > 0} {
  error "reroute: detailed routing left $markers markers ($drc_report)"
}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "Design has unrouted nets after the reroute"
}
write_db $reroute_db
