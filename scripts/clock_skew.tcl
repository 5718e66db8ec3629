# Clock insertion delay and skew of the routed block at one corner (openroad -exit scripts/clock_skew.tcl)

proc fail {message} {
  puts "CLOCK SKEW FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set usage "usage: CORNER=ss_100C_1v60|ff_n40C_1v95 SPEF=file|estimate \[ODB=file SDC=file MACRO_LIBS=files\] openroad -exit scripts/clock_skew.tcl"
set root [file dirname [file dirname [file normalize [info script]]]]
set pdk [env_or PDK_ROOT /nonexistent]/sky130A/libs.ref
set corner [env_or CORNER ""]
set spef [env_or SPEF ""]
set odb_file [env_or ODB $root/build/final/muriqui_hfb.odb]
set sdc_file [env_or SDC $root/constraints/func.sdc]
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

if {$corner ni {ss_100C_1v60 ff_n40C_1v95} || $spef eq ""} {
  puts $usage
  fail "CORNER and SPEF must be given"
}
set estimate [expr {$spef eq "estimate"}]
set inputs [list $odb_file $sdc_file $cell_lib]
if {!$estimate} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

# Design, views and parasitics
if {[catch {
  read_db $odb_file
  read_liberty $cell_lib

  # The kit has only a typical view of each SRAM, which is enough for its clock pin load
  set macro_libs [env_or MACRO_LIBS ""]
  if {$macro_libs eq ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set lib $pdk/sky130_sram_macros/lib/[[$inst getMaster] getName]_TT_1p8V_25C.lib
        if {$lib ni $macro_libs} {
          lappend macro_libs $lib
        }
      }
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }

  read_sdc $sdc_file
  if {$estimate} {
    # Before routing: the flow's wire model at the corner, on placed wires
    set ::env(BUILD) [env_or BUILD build]
    set ::env(THREADS) [env_or THREADS 4]
    cd $root
    source flow/config.tcl
    set_wire_model [dict get {ss_100C_1v60 slow ff_n40C_1v95 fast} $corner]
    # with ideal clocks the estimate leaves clock nets without wire
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
  set_propagated_clock [all_clocks]

  # Insertion and skew are physical figures, without the sign-off derates
  unset_timing_derate
} message]} {
  fail "cannot load the design: $message"
}

foreach clock {clk_line clk_mem clk_ing clk_ing_o} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "clock $clock is not defined in $sdc_file"
  }
}

# Every clock net must carry extracted parasitics
if {$estimate} {
  puts "parasitics estimated from placement with the flow's wire model, not extracted"
}
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[string match " *" $line]} {
    lappend unannotated [string trim $line]
  }
}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {!$estimate && [$iterm isOutputSignal]
        && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $unannotated} {
      fail "clock net [$net getName] has no parasitics in $spef"
    }
  }
}
if {$clock_nets == 0} {
  fail "no clock nets in $odb_file"
}

# Insertion is counted from the clk_line port, so a source latency in the SDC drops out.
# OpenSTA keeps no clock arrival on a port, so the latency comes from its report.
sta::with_output_to_variable latency_report {report_clock_latency -clock clk_line}
if {![regexp {rise -> rise\s+min\s+max\s+\S+\s+(\S+)\s+source latency} $latency_report -> port_arrival]} {
  fail "no source latency in the clock latency report of clk_line"
}

# Late rising arrival of each functional clock at a pin. The pin's arrival property also
# holds unclocked arrivals (scan_clk through the root mux), so the clock tags are read.
# A falling-edge sink (a lockup latch) counts from the falling edge of its clock, which
# for every clock here comes one clk_line high phase after the rising edge.
set high_phase [expr {[get_property [get_clocks clk_line] period] / 2.0}]
proc clock_arrivals {pin} {
  sta::with_output_to_variable text [list sta::report_arrival $pin]
  set arrivals {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((clk_line|clk_mem|clk_ing) ([\^v])\) r [^:]+:(-?[0-9.]+)} $line -> clock edge late]} {
      set edge_time [expr {$edge eq "v" ? $::high_phase : 0.0}]
      dict set arrivals $clock [expr {$late - $edge_time - $::port_arrival}]
    }
  }
  return $arrivals
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc is_clock_pin {pin} {
  return [regexp {^clk[0-9]*$} [get_property $pin lib_pin_name]]
}

# Sinks: register clock pins, SRAM clock pins and clock gate CLK pins
set sinks {}
# The root select registers stand ahead of the tree, and no data register shares their
# part of it, so they are no sinks.
foreach clock {clk_line clk_mem clk_ing} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_clock_reset/u_root_mux/* [get_full_name $pin]]} {
      lappend sinks [list $pin leaf]
    }
  }
}
foreach inst [get_cells *] {
  if {[is_macro $inst]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[is_clock_pin $pin]} {
        lappend sinks [list $pin leaf]
      }
    }
  } elseif {[string match *dlclkp* [get_property $inst ref_name]]} {
    lappend sinks [list [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] gate]
  }
}

foreach clock {clk_line clk_mem clk_ing} {
  set leaf_min($clock) 1e9
  set leaf_max($clock) -1e9
  set insertion_max($clock) -1e9
  set count($clock) 0
  set worst_pin($clock) ""
}
foreach sink $sinks {
  lassign $sink pin kind
  set arrivals [clock_arrivals $pin]

  # The root mux's scan side has no functional clock
  if {[dict size $arrivals] == 0 && $kind eq "gate"} {
    continue
  }
  if {[dict size $arrivals] != 1} {
    fail "[get_full_name $pin] is reached by {[dict keys $arrivals]}"
  }
  lassign $arrivals clock delay
  set arrival($pin) $delay
  set domain($pin) $clock
  incr count($clock)
  if {$delay > $insertion_max($clock)} {
    set insertion_max($clock) $delay
    set worst_pin($clock) [get_full_name $pin]
  }
  if {$kind eq "leaf"} {
    set leaf_min($clock) [expr {min($leaf_min($clock), $delay)}]
    set leaf_max($clock) [expr {max($leaf_max($clock), $delay)}]
    lappend clock_pins([get_cells -of_objects $pin]) $pin
  }

  # all_registers -clock clk_line also returns the divided domains' registers and SRAM pins,
  # so a pin can come more than once above. Groups count each pin once.
  set name [get_full_name $pin]
  if {[info exists group_of($name)]} {
    continue
  }
  if {$kind eq "gate"} {
    set group_of($name) [expr {[string match u_clock_reset/u_root_mux/* $name] ? "root select" : "clock gates"}]
  } elseif {[is_macro [get_cells -of_objects $pin]]} {
    set group_of($name) "SRAM pins"
  } else {
    set group_of($name) registers
  }
  lappend group_arrivals($clock,$group_of($name)) $delay
}

# Pairs into one capturing domain, by launching domain, from the fan-in of each capturing
# pin. The pairs lines count every path between listed clock pins, the accept lines each
# pair of clock pins once.
proc pairs_into {to} {
  foreach from {clk_line clk_mem clk_ing} {
    set worst($from) 0.0
    set worst_pair($from) ""
    set pairs($from) 0
    set distinct($from) {}
  }
  set endpoints [all_registers -clock $to -data_pins]
  foreach inst [array names ::clock_pins] {
    if {[is_macro $inst]} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![is_clock_pin $pin]} {
          lappend endpoints $pin
        }
      }
    }
  }
  foreach endpoint $endpoints {
    set capture_inst [get_cells -of_objects $endpoint]
    if {![info exists ::clock_pins($capture_inst)]
        || $::domain([lindex $::clock_pins($capture_inst) 0]) ne $to} {
      continue
    }
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set launch_inst [get_cells -of_objects $start]
      if {![info exists ::clock_pins($launch_inst)]} {
        continue
      }
      foreach launch_pin $::clock_pins($launch_inst) {
        set from $::domain($launch_pin)
        if {$from eq $to} {
          continue
        }
        foreach capture_pin $::clock_pins($capture_inst) {
          set skew [expr {abs($::arrival($capture_pin) - $::arrival($launch_pin))}]
          incr pairs($from)
          if {$skew > $worst($from)} {
            set worst($from) $skew
            set worst_pair($from) "[get_full_name $launch_pin] -> [get_full_name $capture_pin]"
          }
          dict set distinct($from) [list [get_full_name $launch_pin] [get_full_name $capture_pin]] \
            [list $::arrival($launch_pin) $::arrival($capture_pin)]
        }
      }
    }
  }

  set result {}
  foreach from {clk_line clk_mem clk_ing} {
    if {$from ne $to} {
      dict set result $from [list $pairs($from) $worst($from) $worst_pair($from) $distinct($from)]
    }
  }
  return $result
}

# Count, earliest and latest arrival on each side and worst skew of a set of clock pin pairs
proc pair_summary {pair_arrivals} {
  if {[dict size $pair_arrivals] == 0} {
    return {0}
  }
  set launch {}
  set capture {}
  set worst 0.0
  set worst_pair ""
  dict for {pair times} $pair_arrivals {
    lassign $times launch_time capture_time
    lappend launch $launch_time
    lappend capture $capture_time
    set skew [expr {abs($capture_time - $launch_time)}]
    if {$worst_pair eq "" || $skew > $worst} {
      set worst $skew
      set worst_pair [join $pair " -> "]
    }
  }
  return [list [dict size $pair_arrivals] [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] \
    [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] $worst $worst_pair]
}

# Report
set limit(clk_line) 3.5
set limit(clk_mem) 4.0
set limit(clk_ing) 4.0
set skew_limit 0.6
set misses 0

puts "corner $corner"
puts [format "%-22s %6s %9s %7s %7s %7s  %s" domain sinks insertion limit skew limit "latest sink"]
foreach clock {clk_line clk_mem clk_ing} {
  if {$count($clock) == 0 || $leaf_max($clock) < $leaf_min($clock)} {
    fail "no clock sinks found for $clock"
  }
  set skew [expr {$leaf_max($clock) - $leaf_min($clock)}]
  set verdict ""
  if {$insertion_max($clock) > $limit($clock) || $skew > $skew_limit} {
    set verdict " MISS"
    incr misses
  }
  puts [format "%-22s %6d %9.3f %7.1f %7.3f %7.1f  %s%s" $clock $count($clock) $insertion_max($clock) \
    $limit($clock) $skew $skew_limit $worst_pin($clock) $verdict]
}

# The clk_ing_o port's latency is read from a path that it captures (an output budget)
set ends [find_timing_paths -to [get_clocks clk_ing_o] -path_delay max -group_path_count 1]
if {[llength $ends] == 0} {
  fail "no path captured by clk_ing_o, so its insertion cannot be measured"
}
set port_insertion [expr {[[lindex $ends 0] target_clk_delay] * 1e9 - $port_arrival}]
set verdict ""
if {$port_insertion > $limit(clk_ing)} {
  set verdict " MISS"
  incr misses
}
puts [format "%-22s %6d %9.3f %7.1f %7s %7s  %s%s" "clk_ing_o port" 1 $port_insertion $limit(clk_ing) \
  "" "" clk_ing_o $verdict]

foreach to {clk_line clk_mem clk_ing} {
  set crossings($to) [pairs_into $to]
}

puts [format "%-22s %6s %9s %7s %7s %7.1f  %s" pairs count "" "" skew $skew_limit "worst pair"]
foreach {from to} {clk_line clk_mem clk_mem clk_line clk_line clk_ing clk_ing clk_line} {
  lassign [dict get $crossings($to) $from] pairs worst worst_pair
  # No unit sends data from clk_ing to clk_line, so a direction may have no pairs
  if {$pairs == 0} {
    puts [format "%-22s %6d" "$from -> $to" 0]
    continue
  }
  set verdict ""
  if {$worst > $skew_limit} {
    set verdict " MISS"
    incr misses
  }
  puts [format "%-22s %6d %9s %7s %7.3f %7.1f  %s%s" "$from -> $to" $pairs "" "" $worst $skew_limit \
    $worst_pair $verdict]
}

# Insertion by group of clock pins
puts [format "%-6s %-9s %-11s %6s %8s %8s %7s" group clock pins count earliest latest spread]
foreach clock {clk_line clk_mem clk_ing} {
  foreach group {registers "SRAM pins" "clock gates" "root select"} {
    if {![info exists group_arrivals($clock,$group)]} {
      puts [format "%-6s %-9s %-11s %6d" group $clock $group 0]
      continue
    }
    set times $group_arrivals($clock,$group)
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-6s %-9s %-11s %6d %8.3f %8.3f %7.3f" group $clock $group [llength $times] \
      $earliest $latest [expr {$latest - $earliest}]]
  }
}
puts [format "%-6s %-9s %-11s %6d %8.3f %8.3f %7.3f" group clk_ing_o port 1 $port_insertion \
  $port_insertion 0.0]

# West interface registers against clk_ing_o at its pin
set west_captures {}
foreach endpoint [get_fanout -from [get_ports {ing_data[*] ing_be[*] ing_sop ing_eop ing_valid}] \
    -endpoints_only -flat] {
  set inst [get_cells -of_objects $endpoint]
  if {![get_property $endpoint is_port] && [info exists clock_pins($inst)]} {
    foreach pin $clock_pins($inst) {
      dict set west_captures [list clk_ing_o [get_full_name $pin]] [list $port_insertion $arrival($pin)]
    }
  }
}
set ready_launches {}
foreach start [get_fanin -to [get_ports ing_ready] -startpoints_only -flat] {
  set inst [get_cells -of_objects $start]
  if {![get_property $start is_port] && [info exists clock_pins($inst)]} {
    foreach pin $clock_pins($inst) {
      dict set ready_launches [list [get_full_name $pin] clk_ing_o] [list $arrival($pin) $port_insertion]
    }
  }
}

# Skew between exchanging domains
puts [format "%-6s %-30s %6s %17s %17s %7s  %s" accept "launch -> capture" pairs "launch arrival" \
  "capture arrival" skew "worst pair"]
puts [format "%-6s %-30s %6s %8s %8s %8s %8s" accept "" "" earliest latest earliest latest]
set accept_rows {}
foreach {from to} {clk_line clk_mem clk_mem clk_line clk_line clk_ing clk_ing clk_line clk_mem clk_ing
    clk_ing clk_mem} {
  lappend accept_rows "$from -> $to" [lindex [dict get $crossings($to) $from] 3]
}
lappend accept_rows "clk_ing_o -> west inputs" $west_captures "ing_ready -> clk_ing_o" $ready_launches
foreach {row pair_arrivals} $accept_rows {
  set summary [pair_summary $pair_arrivals]
  if {[lindex $summary 0] == 0} {
    puts [format "%-6s %-30s %6d" accept $row 0]
    continue
  }
  puts [format "%-6s %-30s %6d %8.3f %8.3f %8.3f %8.3f %7.3f  %s" accept $row {*}$summary]
}

if {$misses > 0} {
  fail "$misses of 8 figures over their limits at $corner"
}
puts "CLOCK SKEW PASS: insertion and skew within limits at $corner"
exit 0
