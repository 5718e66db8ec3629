# Timing ECO on the routed database with incremental routing, ahead of fill and GDS
source flow/config.tcl
source flow/closing.tcl
set_thread_count $threads

# One corner and one mode a session, for the reason given in cts.tcl. Each session reads
# the database that the one before it in the Makefile's chain wrote:
# - skew evens out the clock arrivals at the slow corner (clock_balance below);
# - shift repairs hold in mode shift at the slow corner;
# - fast repairs hold in mode func at the fast corner;
# - typical repairs hold in mode func at the typical corner, which no session repaired up
#   to run full-22 (-0.011 ns at sign-off);
# - closing repairs setup and hold in mode func at the slow corner on the balanced
#   database, then slew and capacitance at the slow corner (flow/closing.tcl), after every
#   session that adds cells (in run full-19 the fast session's hold buffers came after
#   that repair and left 640 slew misses at ss, 9.2 ns the worst);
# - final repairs hold in mode func at the fast corner again, after the closing session's
#   repair (in run full-22 a resizing at ss took 0.055 ns from a hold path at ff).
# Two sessions are outside the chain (Makefile): slow (the closing session's setup and
# hold repair alone) and electrical (its slew and capacitance repair alone).
# The sessions named in eco_electrical_sessions (flow/closing.tcl) repair slew and
# capacitance.
set session $::env(ECO_SESSION)
set corner [dict get $eco_corners $session]
set mode [expr {$session eq "shift" ? "shift" : "func"}]
set source_db $build/route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set source_db $::env(ECO_INPUT)
}
set eco_db $build/eco_$session.odb
read_liberty [dict get [dict create slow $slow_lib typical $typical_lib fast $fast_lib] $corner]
foreach sram_lib $sram_libs {
  read_liberty $sram_lib
}
read_db $source_db

# Parasitics from flow/extract.tcl, in a session of its own (see there), read after the
# constraints, since a load that the SDC sets after the parasitics is timed wrongly
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $build/eco_$session.spef
set_propagated_clock [all_clocks]
# New wires at the typical corner take the fast corner's fit (scripts/calibrate_rc.py
# fitted the maximum and minimum rules only): it gives them less delay than the nominal
# rules would, which errs on the safe side for hold
set wire_corner [expr {$corner eq "typical" ? "fast" : $corner}]
set_wire_model $wire_corner
set_dont_use $dont_use
# Clock nets may use met2 from global routing on: with the leaves' many short nets on
# met3 and met4 alone, global routing overflowed at the SRAM pin edges (run full-14)
set_routing_layers -signal $signal_layers -clock met2-met4
# The routing stage's capacities. With none set, the incremental global route of run
# full-19's first session ended with congestion (GRT-0116) and stopped the stage; a
# congested region is left to detailed routing, as in the routing stage.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The kit cells that the RTL instantiates are dont_touch, which stops repair from
# buffering the nets into them (RSZ-3006): released here, held again at the end
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}

report_worst_slack -max
report_worst_slack -min

# Snapshot, so that only new, resized or moved cells and nets whose pins changed have
# their wires rerouted
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

set hold_margin 0.05
# Setup margin in the slow session: in run full-22 it read +0.03 ns on time_base's
# time_high path, which the later sessions' cells and sign-off's extraction took to
# -0.022 ns
set setup_margin 0.05
# The margins of the slew and capacitance repair. At 20% the electrical session of run
# full-22 left 149 pins over the slew limit at sign-off: six ingress data nets that global
# routing takes 7 mm round the banks, since the channel under the descriptor SRAMs is
# full (an incremental reroute gave the same detours), and long scan enable and data nets
# whose routed loads lie 30% or more above the placement estimate. On full-22's database
# a margin of 30% finds 1,558 slew misses on the estimate (680 at 20%, 3,694 at 40%, which
# reroutes 9,406 nets).
set electrical_margin 30
# A repair that stops with an error leaves the database as it stands: the stage goes on
# to routing and GDS, and the misses stand in sign-off's slack. The message goes to the
# stage's report.
set eco_report [open $build/reports/eco_$session.txt w]
proc eco_step {report command} {
  if {[catch {uplevel #0 $command} message]} {
    puts "ECO: '$command' stopped: $message"
    puts $report "stopped: $command: $message"
  } else {
    puts $report "done: $command"
  }
}
# Timing repair. repair_timing buffers a net on its global route, read from the guides
# that the database holds, and stops with RSZ-0074 when that route does not reach all of
# the net's pins ("Failed to build tree from global routes for pin P and net N ... found
# route to 1 pins, expected 6"). The error that catch returns is the message ID alone, so
# the net's name is read from the logged message, which the repair's output is captured
# for. A stop on RSZ-0074 has the named net routed again globally (one of its pins is
# disconnected and connected again, which marks it for the incremental global route) and
# the repair repeated. If the repair stops on that net again, the net is held as it is
# (dont_touch) while the repair is repeated with buffering everywhere else, up to
# timing_retries repeats in all: in trial closing-rsz, on run full-34's balanced
# database, the net's route after the global reroute still reached 1 of its 6 pins. A
# repair that still stops is repeated without buffering (sizing, pin swaps and cloning use
# no global route). A stop that remains is recorded in the stage's report as "stopped".
set timing_retries 3
proc route_net_globally {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return 0
  }
  set iterm ""
  foreach candidate [$net getITerms] {
    if {[$candidate isInputSignal]} {
      set iterm $candidate
      break
    }
  }
  if {$iterm eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  return 1
}
# The net that an RSZ-0074 message names: "... for pin 'P' and net 'N' at grid ..." (the
# quotes may be missing); else the net on the named pin. Empty when neither is found.
proc rsz0074_net {text} {
  foreach line [split $text "\n"] {
    if {![string match "*RSZ-0074*" $line] && ![string match "*build tree from global routes*" $line]} {
      continue
    }
    if {[regexp {and net '([^']+)'} $line -> name] || [regexp {and net (\S+)} $line -> name]} {
      set name [string trimright $name ":,"]
      if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        return $name
      }
      set plain [string map {\\ {}} $name]
      if {[[ord::get_db_block] findNet $plain] ne "NULL"} {
        return $plain
      }
    }
    if {[regexp {for pin '([^']+)'} $line -> pin_name] || [regexp {for pin (\S+)} $line -> pin_name]} {
      foreach candidate [list $pin_name [string map {\\ {}} $pin_name]] {
        set nets [get_nets -quiet -of_objects [get_pins -quiet $candidate]]
        if {[llength $nets] > 0} {
          return [get_full_name [lindex $nets 0]]
        }
      }
    }
  }
  return ""
}
proc timing_step {report arguments} {
  global timing_retries
  set command [list repair_timing {*}$arguments]
  set rerouted {}
  set held {}
  set done 0
  for {set attempt 0} {$attempt <= $timing_retries} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      puts $report "done: $command"
      set done 1
      break
    }
    puts "ECO: '$command' stopped: $message"
    puts $report "stopped: $command: $message"
    if {![regexp {RSZ-0074|build tree from global routes} "$message $output"]} {
      break
    }
    set net_name [rsz0074_net "$message\n$output"]
    if {$attempt == $timing_retries || $net_name eq "" || $net_name in $held} {
      puts $report "  no net to route again or to hold found in the message"
      break
    }
    if {$net_name ni $rerouted && [route_net_globally $net_name]} {
      lappend rerouted $net_name
      puts $report "  $net_name routed again globally; the repair is repeated"
    } else {
      set_dont_touch [get_nets $net_name]
      lappend held $net_name
      puts $report "  $net_name held as it is (its global route still does not reach its pins); the repair is repeated"
    }
  }
  foreach net_name $held {
    unset_dont_touch [get_nets $net_name]
  }
  if {$done} {
    return 1
  }
  if {[lsearch -exact $arguments -skip_buffering] < 0} {
    puts $report "  the repair is repeated without buffering"
    return [timing_step $report [list {*}$arguments -skip_buffering]]
  }
  return 0
}
# repair_design sizes and buffers a net on the resizer's own estimate of its wires and
# has none from the SPEF (EST-0027), so it counted wire loads as zero: in run full-21 it
# found 42 nets over the limits and left 649 pins over 1.5 ns at ss, on scan enable nets
# up to 1.8 mm long and on long data nets. The repair therefore runs on an estimate of
# the wires with the corner's wire model.
# It also leaves out nets that the mode holds constant, and sign-off's limits count them:
# the scan enable's nets to the clock gates' SCE pins read 2.4 ns at ss. The case analysis
# on test_mode and scan_en is lifted for the repair and read again after it.
# A placement estimate has no detour: on full-21's database the repair left every net
# within the limits on it, and extraction then read 264 pins over, up to 8.6 ns. The
# margins cover part of that. An estimate from the incremental global route stopped the
# repair on a net with a missing route (RSZ-0074), halfway through.
# The SRAMs block met1 to met4, so a net with loads on two sides of one routes round it,
# and the estimate runs straight through: in run full-24 the nets over the limits at
# sign-off read 2.0 to 4.3 times the estimate's capacitance on their extracted wires, most
# of them repair buffers that detailed placement had moved out of a bank to its far edge.
# The nets over the limits on the session's extracted wires are therefore repaired again,
# each on the estimate scaled by its own ratio of extracted to estimated capacitance (in
# steps of routed_scales), with every other net held.
set routed_scales {1.5 2.0 2.5 3.0 4.0 5.0}
set sram_slew_limit 0.5
# The typical and fast sessions search and repair these nets against the block's slew
# limit (1.5 ns, constraints/common.sdc) times a factor under the ratio of a net's slew at
# their corner to its slew at ss, so that a net over the limit at ss only is still found.
# On full-25's electrical-session database that ratio at tt was 0.67 to 0.69 on nets whose
# slew the wire sets (wire6929/A 1.56 against 2.28 ns) and 0.51 to 0.60 on small drivers
# at their capacitance limit (_064196_/C 0.79 against 1.53 ns); at ff, full-24's sign-off
# read 0.49 on wire-set nets. 0.69 at tt left those small drivers unfound (trial
# s12-eco-corner), 0.5 found them (trial s12-eco-factor). 0.4 at ff keeps a margin under
# 0.49 for small drivers, whose ratio at ff was not measured; it was not tried on its own.
set block_max_transition 1.5
set corner_slew_factor [dict create slow 1.0 typical 0.5 fast 0.4]
proc routed_violators {} {
  set text [sta::redirect_string_begin]
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line match section]} {
      continue
    }
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line match name limit value]} {
      error "unparsed line in the violators' report: $line"
    }
    set pin [get_pins -quiet $name]
    # An SRAM input is held to the specification's 0.5 ns (scripts/sram_slew.tcl) and
    # not to its model's 0.04 ns, which no driver meets
    if {$section eq "slew" && [llength $pin] > 0
        && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] && $value <= $::sram_slew_limit} {
      continue
    }
    if {[llength $pin] == 0} {
      if {[llength [get_ports -quiet $name]] > 0} {
        continue
      }
      error "no pin or port $name in the violators' report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} {
      continue
    }
    dict set nets [$db_net getName] [list $net [$net capacitance [sta::cmd_scene] max] [llength [$db_net getITerms]]]
  }
  return $nets
}
# A net over the limits on the extracted wires that the scaled repairs left whole (no
# buffer split it) had a driver that the estimate found strong enough. In run full-25 six
# of the 13 nets over the limits at sign-off were such nets on small drivers at about
# their Liberty capacitance limit: clkinv_2 with 218 fF, clkbuf_2 with 184 fF, clkbuf_4
# with 412 fF, a21oi_1 with 49 fF. Their driver goes to four times its drive, within its
# family and the cells the flow may use.
proc upsize_routed_drivers {routed} {
  global eco_report dont_use held_cells
  set block [ord::get_db_block]
  set upsized 0
  dict for {name value} $routed {
    lassign $value net routed_cap pins
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [llength [$db_net getITerms]] != $pins} {
      continue
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [lsearch -exact $held_cells $inst] >= 0 || [[$inst getMaster] isBlock]
        || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master match family size]} {
      continue
    }
    set best ""
    set best_size $size
    foreach cell [get_lib_cells -quiet ${family}*] {
      set candidate [get_name $cell]
      if {![regexp "^${family}(\\d+)\$" $candidate match candidate_size]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {!$barred && $candidate_size > $best_size && $candidate_size <= 4 * $size} {
        set best $candidate
        set best_size $candidate_size
      }
    }
    # A driver at the top of its family gets a buffer halfway to its farthest load. In run
    # full-28 a buf_16 drove 570 fF of routed wire (79 fF on the estimate) to one buf_16
    # 335 um away, 2.1 ns at sign-off, and no repair on the scaled estimate split it.
    # Halfway along the net's global route, as guide_path_split finds it: in run full-36
    # the halfway point of the straight line of net10312 lay over bank 4.
    if {$best eq ""} {
      if {[catch {guide_path_split $name 2} placed]} {
        puts $eco_report "stopped: guide_path_split $name 2: $placed"
        set placed 0
      }
      if {$placed > 0} {
        puts $eco_report "  no stronger cell for $name's driver [$inst getName] ($master): split along its route"
        incr upsized
        continue
      }
      lassign [$driver getAvgXY] found x0 y0
      set far_x $x0
      set far_y $y0
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          if {abs($x - $x0) + abs($y - $y0) > abs($far_x - $x0) + abs($far_y - $y0)} {
            set far_x $x
            set far_y $y
          }
        }
      }
      set middle [list [ord::dbu_to_microns [expr {($x0 + $far_x) / 2}]] [ord::dbu_to_microns [expr {($y0 + $far_y) / 2}]]]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location $middle \
        -buffer_name split_$name -net_name split_net_$name
      puts $eco_report "  no stronger cell for $name's driver [$inst getName] ($master): split_$name put in at $middle"
      incr upsized
      continue
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $best]]} {
      error "$name's driver [$inst getName] could not take $best"
    }
    puts $eco_report "  upsized $name's driver [$inst getName]: $master to $best"
    incr upsized
  }
  puts $eco_report "drivers upsized: $upsized"
}
# A net whose extracted capacitance exceeds the estimate's by more than the largest of
# routed_scales runs far round a macro or a full channel, and a repair on a scaled
# estimate buffers it on the straight line, where no route goes. In run full-35 the
# closing session's repair put buffers in the channel between banks 4 and 5, which global
# routing held full on met2 and met4 (12 to 16 nets in a gcell column of 15 met2 tracks),
# and the nets to them were routed round bank 4 by the block's west edge, 4.5 to 4.7 mm:
# 7 of the 11 pins over the slew limit at sign-off (up to 5.27 ns at ss). Such a net is
# split along its own route instead: its global route's guides are walked from the driver
# to each load, and a buf_16 goes in every split_length of that path, each driving the
# loads that lie beyond it on the route. The halves are routed again from those points.
set split_length 1200.0
set route_split_count 0
proc nearest_box {count centers x y} {
  upvar $centers center
  set best -1
  set best_distance 0
  for {set i 0} {$i < $count} {incr i} {
    lassign $center($i) cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}
proc guide_path_split {name {minimum 1}} {
  global eco_report split_length
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  set count [llength $boxes]
  if {$count == 0} {
    puts $eco_report "  $name: no guides, not split"
    return 0
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return 0
  }
  # Boxes that overlap or touch are joined (on one layer along a route, across layers by a via)
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    set center($i) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set next($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        lappend next($i) $j
        lappend next($j) $i
      }
    }
  }
  lassign [$driver getAvgXY] found dx dy
  set start [nearest_box $count center $dx $dy]
  # Shortest distances along the guides from the driver's box (Dijkstra on box centres)
  for {set i 0} {$i < $count} {incr i} {
    set distance($i) 1e18
    set from($i) -1
  }
  set distance($start) 0
  set open [list $start]
  while {[llength $open] > 0} {
    set best_index 0
    set best [lindex $open 0]
    for {set k 1} {$k < [llength $open]} {incr k} {
      if {$distance([lindex $open $k]) < $distance($best)} {
        set best [lindex $open $k]
        set best_index $k
      }
    }
    set open [lreplace $open $best_index $best_index]
    lassign $center($best) bx by
    foreach j $next($best) {
      lassign $center($j) jx jy
      set candidate [expr {$distance($best) + abs($jx - $bx) + abs($jy - $by)}]
      if {$candidate < $distance($j)} {
        set distance($j) $candidate
        set from($j) $best
        lappend open $j
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set farthest ""
  set load_distance [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found lx ly
    set box [nearest_box $count center $lx $ly]
    if {$distance($box) >= 1e18} {
      puts $eco_report "  $name: the guides do not join the driver to [[$iterm getInst] getName], not split"
      return 0
    }
    dict set load_distance $iterm $distance($box)
    if {$farthest eq "" || $distance($box) > $distance($farthest_box)} {
      set farthest $iterm
      set farthest_box $box
    }
  }
  set length [expr {double($distance($farthest_box)) / $dbu}]
  set pieces [expr {max($minimum, int(ceil($length / $split_length)))}]
  if {$pieces < 2} {
    puts $eco_report [format "  %s: route %.0f um, not split" $name $length]
    return 0
  }
  # The path from the driver to the farthest load, as a list of box centres
  set path {}
  for {set i $farthest_box} {$i >= 0} {set i $from($i)} {
    set path [linsert $path 0 $i]
  }
  set points {}
  for {set k [expr {$pieces - 1}]} {$k >= 1} {incr k -1} {
    set target [expr {$distance($farthest_box) * double($k) / $pieces}]
    set point ""
    foreach i $path {
      if {$distance($i) >= $target} {
        set point $center($i)
        break
      }
    }
    lappend points [list $target $point]
  }
  set placed 0
  set previous ""
  foreach item $points {
    lassign $item target point
    lassign $point px py
    set behind {}
    set anchor ""
    foreach iterm $loads {
      if {[dict get $load_distance $iterm] >= $target} {
        lappend behind [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
        set anchor $iterm
        set loads [lsearch -all -inline -not -exact $loads $iterm]
      }
    }
    if {$previous ne ""} {
      lappend behind [get_pins [plain_name $previous]/A]
      set anchor [$previous findITerm A]
    }
    if {[llength $behind] == 0} {
      continue
    }
    set buffer_name route_split_$::route_split_count
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $behind \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name $buffer_name -net_name route_split_net_$::route_split_count
    incr ::route_split_count
    # insert_buffer may number the name that it is given: the new buffer is the driver
    # of the net that the loads behind it are on now
    set previous ""
    foreach iterm [[$anchor getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq "" || [[$previous getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
      error "no buffer drives [[$anchor getInst] getName] after insert_buffer at ($px, $py)"
    }
    incr placed
  }
  puts $eco_report [format "  %s: route %.0f um, split in %d along it" $name $length [expr {$placed + 1}]]
  return $placed
}
proc electrical_repair {tag} {
  global build mode electrical_margin eco_report routed_scales wire_corner corner
  global block_max_transition corner_slew_factor
  set routed_limit [expr {$block_max_transition * [dict get $corner_slew_factor $corner]}]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_max_transition $routed_limit [current_design]
  if {[catch {routed_violators} routed]} {
    puts "ECO: the nets over the limits on the extracted wires were not found: $routed"
    puts $eco_report "stopped: routed_violators: $routed"
    set routed [dict create]
  }
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_${tag}_electrical_before.rpt
  set block [ord::get_db_block]
  set groups [dict create]
  set split_nets {}
  dict for {name value} $routed {
    lassign $value net routed_cap
    set ratio [expr {$routed_cap / max([$net capacitance [sta::cmd_scene] max], 1e-15)}]
    set scale [lindex $routed_scales end]
    foreach step $routed_scales {
      if {$ratio <= $step} {
        set scale $step
        break
      }
    }
    puts $eco_report [format "  extracted over the limits: %s %.1f fF extracted, %.1f fF estimated, scale %s" \
      $name [expr {$routed_cap * 1e15}] [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}] $scale]
    if {$ratio > [lindex $routed_scales end]} {
      if {[catch {guide_path_split $name} placed]} {
        puts $eco_report "stopped: guide_path_split $name: $placed"
        set placed 0
      }
      if {$placed > 0} {
        lappend split_nets $name
        continue
      }
    }
    dict lappend groups $scale $name
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  eco_step $eco_report [list repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin]
  puts $eco_report "nets over the limits on the extracted wires (slew limit $routed_limit ns): [dict size $routed]"
  set_max_transition $routed_limit [current_design]
  dict for {scale names} $groups {
    set held {}
    foreach net [$block getNets] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    set released 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr released
      }
    }
    set_wire_model $wire_corner $scale
    estimate_parasitics -placement
    puts $eco_report "scale $scale: $released nets"
    eco_step $eco_report [list repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin]
    foreach net $held {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
      }
    }
  }
  # A net split along its route keeps its driver and one load, the first split buffer, so
  # it would pass the check below for a net that no buffer split
  foreach name $split_nets {
    dict unset routed $name
  }
  upsize_routed_drivers $routed
  set_wire_model $wire_corner
  estimate_parasitics -placement
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_${tag}_electrical_after.rpt
}
# Clock balance on the routed tree. The tree stage balances its region inverters on the
# placement estimate, and extraction spreads the arrivals further: in run full-28 clk_mem's
# registers took 4.63 to 5.34 ns at ss (0.71 ns of skew against the specification's 0.6),
# with the earliest behind the scheduler's head clock gates and the latest in the buffer
# manager's next_frame array. Each leaf buffer whose earliest sink leads its domain's
# latest by more than balance_skew + 0.10 ns gets a delay cell ahead of it, as long as
# its own latest sink stays behind the domain's. The arrivals carry the SDC's late
# derate, which only widens them. The hold sessions that follow see the new delays.
set balance_skew 0.50
set balance_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40
  sky130_fd_sc_hd__clkbuf_2 0.20
}
proc sink_arrival {pin_name} {
  sta::with_output_to_variable text [list sta::report_arrival [get_pins $pin_name]]
  foreach line [split $text "\n"] {
    if {[regexp {^\((clk_line|clk_mem|clk_ing) \^\) r [^:]+:(-?[0-9.]+)} $line match clock late]} {
      return [list $clock $late]
    }
  }
  return {}
}
proc clock_balance {} {
  global eco_report balance_skew balance_cells
  set block [ord::get_db_block]
  set leaves [dict create]
  set latest [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Clock gates and the root select's registers are no leaf sinks
    if {[string match *dlclkp* [$master getName]] || [string match u_clock_reset/u_root_mux/* [plain_name $inst]]} {
      continue
    }
    set pin_names [expr {[$master isBlock] ? {clk0 clk1} : {CLK}}]
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set arrival [sink_arrival [plain_name $inst]/$pin_name]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival clock late
      set driver ""
      foreach net_iterm [[$iterm getNet] getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set driver [$net_iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
        dict set latest $clock $late
      }
      set key [list $clock [$driver getName]]
      if {[dict exists $leaves $key]} {
        lassign [dict get $leaves $key] early late_leaf
        dict set leaves $key [list [expr {min($early, $late)}] [expr {max($late_leaf, $late)}]]
      } else {
        dict set leaves $key [list $late $late]
      }
    }
  }
  dict for {clock value} $latest {
    puts $eco_report [format "clock %s: latest sink %.3f ns" $clock $value]
  }
  set added 0
  dict for {key value} $leaves {
    lassign $key clock driver_name
    lassign $value early late_leaf
    set target [expr {[dict get $latest $clock] - $balance_skew}]
    set shortfall [expr {$target - $early}]
    set headroom [expr {[dict get $latest $clock] - $late_leaf - 0.02}]
    set driver [$block findInst $driver_name]
    if {$shortfall < 0.10 || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    set chosen ""
    foreach {cell delay} $balance_cells {
      if {$delay <= $shortfall + 0.10 && $delay <= $headroom} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts $eco_report [format "  %s %s: %.3f to %.3f ns, no delay cell fits" $clock $driver_name $early $late_leaf]
      continue
    }
    lassign [$driver getLocation] x y
    set net_name clock_skew_net_$added
    insert_buffer -buffer_cell $chosen -load_pins [get_pins [plain_name $driver]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_skew_$added -net_name $net_name
    [[$driver findITerm A] getNet] setSigType CLOCK
    puts $eco_report [format "  %s %s: %.3f to %.3f ns, %s ahead of it" $clock $driver_name $early $late_leaf $chosen]
    incr added
  }
  puts $eco_report "delay cells added: $added"
}

if {$session eq "skew"} {
  clock_balance
} elseif {$session in {slow closing}} {
  # The closing session repeats this one on the balanced database (Makefile, stage
  # closing): the electrical sessions' reroutes under congestion repair no setup.
  # No repair_design ahead of the setup repair: on the extracted wires it sees none on
  # the nets that it makes, and in run full-24 it left a clkbuf_1 driving 257 fF (review
  # N5). The electrical session repairs slew and capacitance after the slow one.
  timing_step $eco_report [list -setup -setup_margin $setup_margin -repair_tns 100 -verbose]
  timing_step $eco_report [list -hold -hold_margin $hold_margin -verbose]
  # The closing session then repairs slew and capacitance at ss too (flow/closing.tcl),
  # so that the last such repair sees the balance stage's and its own cells
  if {$session in $eco_electrical_sessions} {
    electrical_repair $session
  }
} elseif {$session eq "electrical"} {
  electrical_repair $session
} else {
  timing_step $eco_report [list -hold -hold_margin $hold_margin -verbose]
  if {$session in $eco_electrical_sessions} {
    electrical_repair $session
  }
}
close $eco_report
report_worst_slack -max
report_worst_slack -min

foreach inst $held_cells {
  $inst setDoNotTouch 1
}

# Cells that abut the keep-out break met1 spacing to its routing obstruction (30 markers
# after detailed routing of run full-10). A placement blockage two sites wide along the
# keep-out's west edge moves them, and only they, new and resized cells move.
set dbu [$block getDbUnitsPerMicron]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && ($keepout eq "" || [$box getDX] * [$box getDY] > [$keepout getDX] * [$keepout getDY])} {
    set keepout $box
  }
}
set strip_x0 [expr {[$keepout xMin] - round(2 * 0.46 * $dbu)}]
odb::dbBlockage_create $block $strip_x0 [$keepout yMin] [$keepout xMin] [$keepout yMax]
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set in_strip [expr {[$box xMax] > $strip_x0 && [$box xMin] < [$keepout xMin] && [$box yMax] > [$keepout yMin]}]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && !$in_strip} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
# The channels between the banks carry soft blockages (flow/macros.tcl), which global
# placement keeps clear and legalization does not. The slew and capacitance repair puts
# its buffers on the estimate's straight line, often over a bank, and legalization moved
# them into the nearest channel: in run full-35 the closing session's buffers stood in a
# column at x 1,002.8 um in the channel between banks 4 and 5, which global routing held
# full on met2 and met4, so that the nets to them were routed 2.7 to 4.7 mm round the
# bank (11 of the 14 slew misses at sign-off), and in run full-36 the retouch stage's
# electrical session put wire10367 there, whose net to bank 5's din0[31] then ran round
# bank 5 (1.87 ns against 0.5). In the sessions that make that repair, the new and
# resized cells are legalized with a hard blockage over each channel of at most
# channel_width between two macros, removed afterwards. The wider soft blockages (the
# middle channel of the north row, 140 um, and the strip of 203 um between that row and
# the descriptors) stay soft: with them blocked too, legalization found no site within
# its reach for a buffer that the first attempt of run full-37 split there (DPL-0036). If
# legalization fails with the channels blocked, it is made again without them.
set channel_width 100.0
set channel_blockages {}
proc destroy_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
if {$session in $eco_electrical_sessions} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && min([$box getDX], [$box getDY]) <= round($channel_width * $dbu)} {
      lappend channel_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "ECO: new cells kept out of [llength $channel_blockages] channels"
}
set_placement_padding -masters $padded_masters -left 1 -right 1
if {[catch {detailed_placement} message]} {
  if {[llength $channel_blockages] == 0} {
    error $message
  }
  puts "ECO: legalization with the channels blocked failed ($message); made again without them"
  set report [open $build/reports/eco_$session.txt a]
  puts $report "legalization with the channels blocked failed: $message; made again without them"
  close $report
  destroy_blockages $channel_blockages
  set channel_blockages {}
  detailed_placement
}
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
destroy_blockages $channel_blockages

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
# A net whose pins changed (a buffer that repair removes joins two nets into one) is
# routed again too
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]
      && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco_$session.rpt
# Repair destroys the wire of a net that it splits, so such nets count as unrouted here
# and not as touched: the stage routes unless nothing changed and every net has its wire
# (run full-11's shift session inserted 1,971 hold buffers with no net touched).
# A session with nothing to repair still runs its antenna rounds when nets break the rule:
# in run full-24 the electrical session's two rounds left 2 nets over it on met3, and the
# typical and final sessions, which had nothing to repair, ended without their rounds.
if {[dict size $touched] == 0 && [design_is_routed]} {
  if {[dict get $eco_antenna_rounds $session] == 0 || [check_antennas] == 0} {
    puts "ECO: nothing to repair in session $session"
    write_db $eco_db
    exit
  }
  puts "ECO: nothing to repair in session $session, but nets break the antenna rule, so its antenna rounds follow"
}

# Detailed routing runs in sessions of its own (flow/eco_route.tcl), on this database
write_db $build/eco_${session}_edit.odb
