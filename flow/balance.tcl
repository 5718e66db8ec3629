# Balance stage: skew between exchanging domains on the retouched database, at ss in mode
# func, ahead of the closing stage (Makefile, stage balance).
#
# Why: the ECO's skew session balances each domain's leaves against the domain's latest
# sink and looks at no pair of domains. In run full-31 the electrical session's
# extraction (ss) read clk_mem's own skew at 0.600 ns, but clk_line -> clk_mem at 0.720 ns
# (scripts/run_clock_skew.sh): clock_reset's mem_up, a clk_line register that launches
# into every clk_mem register through the memory domain's reset, is clocked at about
# 5.21 ns and clk_mem's latest register at 5.93 ns. The specification bounds skew across
# exchanging domains by 0.6 ns, as within a domain.
#
# What: each register clock pin in a pair of exchanging domains (as scripts/clock_skew.tcl
# finds them: the fan-in of every register data pin and SRAM input of the other domain)
# whose partners' latest arrival leads it by more than balance_target gets a delay cell
# of its own ahead of that pin, if the pin's new arrival stays within balance_target of
# its partners' earliest and no later than its own domain's latest sink, so that no pair
# and no domain gets wider. Registers only; clock gates, SRAM pins and the root select
# are left as they are, and SRAM pins are no partners here. Arrivals are OpenSTA's late
# rising arrivals without the SDC's derate (below). A pin that no cell brings within
# balance_target takes the longest cell within its room. The stage runs twice: ahead of
# the closing session, and in the retouch stage on the rerouted database (Makefile).
#
# The reading, placement and incremental global route follow flow/eco.tcl (a session of
# the ECO), written out here rather than shared so that adding this stage changed no input
# of the ECO's stages. The stage keeps the skew session's file names in its own folder
# (eco_skew.spef, eco_skew_edit.odb, eco_skew.odb), so that flow/extract.tcl and
# flow/eco_route.tcl serve it with the skew session's corner and routing settings.
source flow/config.tcl
set_thread_count $threads

set source_db $::env(ECO_INPUT)
set edit_db $build/eco_skew_edit.odb
set out_db $build/eco_skew.odb
set balance_target 0.50
# Delay cells, shortest first, with their delay at ss as flow/eco.tcl's skew session takes it
set balance_cells {
  sky130_fd_sc_hd__clkbuf_2 0.20
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
}

read_liberty $slow_lib
foreach sram_lib $sram_libs {
  read_liberty $sram_lib
}
read_db $source_db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/eco_skew.spef
set_propagated_clock [all_clocks]
# Arrivals without the SDC's derate, as scripts/clock_skew.tcl reads skew (a physical
# figure): with the late derate of 1.05 on clock latencies of 5.5 to 6.6 ns, a pair's
# derated gap reads about 0.05 ns more than its skew.
unset_timing_derate
set_wire_model slow
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set block [ord::get_db_block]
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set report [open $build/reports/balance.txt w]

# Late rising arrival of each functional clock at a pin; a falling-edge sink (a lockup
# latch) counts from the falling edge, one clk_line high phase after the rising one
set high_phase [expr {[get_property [get_clocks clk_line] period] / 2.0}]
proc clock_arrivals {pin} {
  sta::with_output_to_variable text [list sta::report_arrival $pin]
  set arrivals {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((clk_line|clk_mem|clk_ing) ([\^v])\) r [^:]+:(-?[0-9.]+)} $line -> clock edge late]} {
      dict set arrivals $clock [expr {$late - ($edge eq "v" ? $::high_phase : 0.0)}]
    }
  }
  return $arrivals
}
proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Register clock pins by domain
foreach clock {clk_line clk_mem clk_ing} {
  set latest($clock) -1e9
}
set register_count 0
foreach clock {clk_line clk_mem clk_ing} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[info exists domain($name)] || [string match u_clock_reset/u_root_mux/* $name]
        || [is_macro [get_cells -of_objects $pin]]} {
      continue
    }
    set pin_object($name) $pin
    set arrivals [clock_arrivals $pin]
    if {[dict size $arrivals] != 1} {
      error "balance: $name is reached by {[dict keys $arrivals]}"
    }
    lassign $arrivals pin_clock delay
    set domain($name) $pin_clock
    set arrival($name) $delay
    set latest($pin_clock) [expr {max($latest($pin_clock), $delay)}]
    lappend clock_pins([get_full_name [get_cells -of_objects $pin]]) $name
    incr register_count
  }
}
if {$register_count == 0} {
  error "balance: no register clock pin found"
}
foreach clock {clk_line clk_mem clk_ing} {
  puts $report [format "clock %s: latest register %.3f ns" $clock $latest($clock)]
}

# Partners of each clock pin across domains: launch and capture pins of every path between
# registers of two domains, from the fan-in of each capturing data pin
set pair_count 0
foreach to {clk_line clk_mem clk_ing} {
  foreach endpoint [all_registers -clock $to -data_pins] {
    set capture_inst [get_full_name [get_cells -of_objects $endpoint]]
    if {![info exists clock_pins($capture_inst)]} {
      continue
    }
    set capture_pins {}
    foreach pin $clock_pins($capture_inst) {
      if {$domain($pin) eq $to} {
        lappend capture_pins $pin
      }
    }
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set launch_inst [get_full_name [get_cells -of_objects $start]]
      if {![info exists clock_pins($launch_inst)]} {
        continue
      }
      foreach launch $clock_pins($launch_inst) {
        if {$domain($launch) eq $to} {
          continue
        }
        foreach capture $capture_pins {
          lappend partners($launch) $arrival($capture)
          lappend partners($capture) $arrival($launch)
          incr pair_count
        }
      }
    }
  }
}
if {$pair_count == 0} {
  error "balance: no pair of exchanging domains found"
}
puts $report "pairs across domains: $pair_count"

set added 0
set worst_left 0.0
set chosen_pins {}
foreach name [lsort [array names partners]] {
  set values [lsort -real -unique $partners($name)]
  set early [lindex $values 0]
  set late [lindex $values end]
  set need [expr {$late - $balance_target - $arrival($name)}]
  if {$need <= 0} {
    continue
  }
  set room [expr {min($early + $balance_target, $latest($domain($name))) - $arrival($name)}]
  set chosen ""
  foreach {cell delay} $balance_cells {
    if {$delay <= $room && $delay >= $need - 0.10} {
      set chosen $cell
      break
    }
  }
  set line [format "%s %s at %.3f ns, partners %.3f to %.3f ns, needs %.3f, room %.3f" \
    $domain($name) $name $arrival($name) $early $late $need $room]
  # A pin whose need no cell within its room meets takes the longest cell within the room,
  # which narrows its worst pair and widens neither pair nor domain: in runs full-33 to
  # full-35, clock_reset's mem_up needed 0.610 ns with room for 0.330 ns, got no cell, and
  # its pair into clk_mem read 0.760 ns at sign-off.
  set partial 0
  if {$chosen eq ""} {
    foreach {cell delay} $balance_cells {
      if {$delay <= $room} {
        set chosen $cell
        set partial 1
      }
    }
  }
  if {$chosen eq ""} {
    puts $report "  $line: no delay cell fits"
    set worst_left [expr {max($worst_left, $need + $balance_target)}]
    continue
  }
  if {$partial} {
    set line "$line, part of it"
    set worst_left [expr {max($worst_left, $need + $balance_target - [dict get $balance_cells $chosen])}]
  }
  lappend chosen_pins [list $name $chosen $line]
}
foreach item $chosen_pins {
  lassign $item name chosen line
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin_object($name)]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $chosen -load_pins $pin_object($name) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_pair_$added -net_name clock_pair_net_$added
  # insert_buffer may number the net name that it is given: the pin's own net is the new one
  [[$inst findITerm [get_property $pin_object($name) lib_pin_name]] getNet] setSigType CLOCK
  puts $report "  $line: $chosen ahead of it"
  incr added
}
puts $report "delay cells added: $added"
if {$worst_left > 0} {
  puts $report [format "pairs left over the target: up to %.3f ns" $worst_left]
}
close $report

foreach inst $held_cells {
  $inst setDoNotTouch 1
}
if {$added == 0} {
  global_route -end_incremental -allow_congestion
  puts "balance: nothing to do"
  write_db $out_db
  exit
}

# Legalize the new cells only, with the ECO's strip beside the keep-out (flow/eco.tcl)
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
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# The nets of the new cells are routed again: each clock pin's old leaf net and its new one
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "balance: $added delay cells, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_balance.rpt
write_db $edit_db
