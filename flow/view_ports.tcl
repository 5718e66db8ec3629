# Port timing that write_timing_model leaves out of the hand-off Liberty, measured on the
# final layout in the views session of one corner and one mode. flow/lib_ports.py writes
# the figures into the Liberty.
# - Mode func: clk_ing_o's arcs from clk_line, ing_ready's arc from clk_ing_o, and the
#   west inputs' setup and hold against clk_ing_o at its pin. write_timing_model relates
#   arcs only to clocks on input ports, and clk_ing_o is generated on an output.
# - Mode shift: scan_out's arcs and scan_in's setup and hold against scan_clk, since the
#   func model is written with scan_en and test_mode held at 0.
# The session has the mode's SDC without its drivers and loads, and the SPEF, read.
#
# Each figure is one line: pin, kind, related pin, edge and values. Kinds: rising_edge and
# falling_edge (the arc's delays, then its transitions, one per load of $port_loads, in
# ns), setup_rising and hold_rising (a constraint in ns).

# The loads of every output table, as in write_timing_model's template (pF)
set port_loads {0.00050 0.00164 0.00538 0.01765 0.05792 0.19000 0.62333}
# The SDC's load on every output (constraints/common.sdc): the west figures count from
# clk_ing_o's edge at its pin with this load
set nominal_load 0.020

proc port_ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

proc pin_figure {pin property} {
  # a property reads the arrivals as they stand: bring them up to date after set_load
  sta::find_timing
  set value [get_property [sta::find_pin $pin] $property]
  if {$value eq "" || ![string is double -strict $value]} {
    error "no $property at $pin"
  }
  return $value
}

# The largest setup or hold requirement at an input over every register it reaches,
# counted from the reference clock's edge at the pin. The input delay is 0, so the
# arrival is the reference clock's latency at the pin (the port's own arrival) plus the
# data path. CRPR and uncertainty are left out: the chip's analysis adds its own.
proc port_requirement {port edge check reference_latency} {
  set delay [dict get {setup max hold min} $check]
  set port_arrival [pin_figure $port arrival_${delay}_$edge]
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check]} {
      continue
    }
    set data [expr {[$path_end data_arrival_time] * 1e9 - $port_arrival}]
    set latency [expr {[$path_end target_clk_delay] * 1e9 - $reference_latency}]
    set margin [expr {[$path_end margin] * 1e9}]
    if {$check eq "setup"} {
      set value [expr {$data + $margin - $latency}]
    } else {
      set value [expr {$latency + $margin - $data}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no $check path from $port ($edge)"
  }
  return [format %.5f $worst]
}

# A generated clock's own port keeps the latency it had when the clocks were first
# timed: after set_load, OpenSTA (also after update_generated_clks) kept clk_ing_o's
# arrival at 7.016 ns at ss for every load, while its driver's arrival went from 7.016 to
# 10.606 ns between 0.5 fF and 0.62 pF. So the port's arrival is its driver's plus the
# wire between them, as read before any load is set.
proc driver_pin {port} {
  set drivers [get_pins -quiet -of_objects [get_nets $port] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "$port has [llength $drivers] drivers"
  }
  return [get_full_name [lindex $drivers 0]]
}
proc clock_port_arrival {port edge} {
  global clock_port_wire
  set driver [driver_pin $port]
  if {![info exists clock_port_wire($port,$edge)]} {
    set clock_port_wire($port,$edge) [expr {[pin_figure $port arrival_max_$edge] - [pin_figure $driver arrival_max_$edge]}]
  }
  return [expr {[pin_figure $driver arrival_max_$edge] + $clock_port_wire($port,$edge)}]
}

# An output's arrival and transition at each load, from the reference edge
proc output_table {port edge reference_time {clock_port 0}} {
  global port_loads
  set delays {}
  set transitions {}
  foreach load $port_loads {
    set_load $load [get_ports $port]
    set arrival [expr {$clock_port ? [clock_port_arrival $port $edge] : [pin_figure $port arrival_max_$edge]}]
    lappend delays [format %.5f [expr {$arrival - $reference_time}]]
    lappend transitions [format %.5f [pin_figure $port slew_max_$edge]]
  }
  return [list $delays $transitions]
}

# The clock edge that launches an output's latest path
proc launch_edge {port} {
  set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path_end eq ""} {
    error "no path to $port"
  }
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  if {![regexp {clock \S+ \((rise|fall) edge\)} $text -> edge]} {
    error "no launch edge in the path to $port"
  }
  return $edge
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc write_port_figures {mode path} {
  global nominal_load
  set lines {}
  if {$mode eq "func"} {
    set line_period [get_property [get_clocks clk_line] period]
    clock_port_arrival clk_ing_o rise
    clock_port_arrival clk_ing_o fall
    # clk_ing_o rises on a clk_line rise and falls on the next clk_line fall
    set_load $nominal_load [get_ports ing_ready]
    foreach edge {rise fall} type {rising_edge falling_edge} reference {0.0 0.5} {
      lassign [output_table clk_ing_o $edge [expr {$reference * $line_period}] 1] delays transitions
      lappend lines [list clk_ing_o $type clk_line $edge {*}$delays {*}$transitions]
    }
    set_load $nominal_load [get_ports clk_ing_o]
    set clk_ing_o_latency [clock_port_arrival clk_ing_o rise]
    puts "port figures: clk_ing_o at its pin [format %.3f $clk_ing_o_latency] ns after clk_line with $nominal_load pF"
    foreach edge {rise fall} {
      lassign [output_table ing_ready $edge $clk_ing_o_latency] delays transitions
      lappend lines [list ing_ready rising_edge clk_ing_o $edge {*}$delays {*}$transitions]
    }
    set_load $nominal_load [get_ports ing_ready]
    set west [get_ports {ing_data[*] ing_be[*] ing_sop ing_eop ing_valid}]
    set_input_delay 0.0 -clock clk_ing_o -max $west
    set_input_delay 0.0 -clock clk_ing_o -min $west
    foreach port [port_names $west] {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          lappend lines [list $port ${check}_rising clk_ing_o $edge \
                           [port_requirement $port $edge $check $clk_ing_o_latency]]
        }
      }
    }
  } elseif {$mode eq "shift"} {
    set scan_in [get_ports {scan_in[*]}]
    set_input_delay 0.0 -clock scan_clk -max $scan_in
    set_input_delay 0.0 -clock scan_clk -min $scan_in
    foreach port [port_names $scan_in] {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          lappend lines [list $port ${check}_rising scan_clk $edge [port_requirement $port $edge $check 0.0]]
        }
      }
    }
    set scan_period [get_property [get_clocks scan_clk] period]
    foreach port [port_names [get_ports {scan_out[*]}]] {
      set clock_edge [launch_edge $port]
      set reference [expr {$clock_edge eq "rise" ? 0.0 : 0.5 * $scan_period}]
      foreach edge {rise fall} {
        lassign [output_table $port $edge $reference] delays transitions
        lappend lines [list $port [expr {$clock_edge eq "rise" ? "rising_edge" : "falling_edge"}] scan_clk $edge \
                         {*}$delays {*}$transitions]
      }
    }
  } else {
    error "no port figures for mode $mode"
  }
  set file [open $path w]
  puts $file "# Port figures for flow/lib_ports.py, generated by flow/view_ports.tcl (mode $mode)"
  foreach line $lines {
    puts $file [join $line "\t"]
  }
  close $file
  puts "port figures: [llength $lines] lines in $path"
}
