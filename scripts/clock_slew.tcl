# Slew at every clock-tree pin of the routed block, one corner and mode a session

proc fail {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set usage "usage: CORNER=ss_100C_1v60|ff_n40C_1v95 MODE=func|shift SPEF=file \[ODB=file\] openroad -exit scripts/clock_slew.tcl"
set root [file dirname [file dirname [file normalize [info script]]]]
set pdk [env_or PDK_ROOT /nonexistent]/sky130A/libs.ref
set corner [env_or CORNER ""]
set mode [env_or MODE ""]
set spef [env_or SPEF ""]
set odb_file [env_or ODB $root/build/final/muriqui_hfb.odb]
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

if {$corner ni {ss_100C_1v60 ff_n40C_1v95} || $mode ni {func shift} || $spef eq ""} {
  puts $usage
  fail "CORNER, MODE and SPEF must be given"
}
set sdc_file $root/constraints/$mode.sdc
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

# design, views and parasitics
if {[catch {
  read_db $odb_file
  read_liberty $cell_lib
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set lib $pdk/sky130_sram_macros/lib/[[$inst getMaster] getName]_TT_1p8V_25C.lib
      if {![info exists macro_lib($lib)]} {
        read_liberty $lib
        set macro_lib($lib) 1
      }
    }
  }
  set ::clock_tree_built 1
  cd $root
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
} message]} {
  fail "cannot load the design: $message"
}

# Clock-tree pins: every pin of a net whose driver is in a clock network
set clock_pins {}
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]

  # A net that a port drives is judged by its loads
  if {[llength $drivers] == 0} {
    set drivers [get_pins -quiet -of_objects $net]
  }
  set is_clock 0
  foreach driver $drivers {
    if {[sta::is_clock $driver]} {
      set is_clock 1
    }
  }
  if {$is_clock} {
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend clock_pins $pin
    }
  }
}
if {[llength $clock_pins] == 0} {
  fail "no clock-tree pins found"
}

# The SRAM clock pins are held to the constraints' limit, not to their Liberty's 0.04 ns
set sdc_limit 1.5
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}

# Limits from Liberty and the constraints, as the timer judges them
sta::with_output_to_variable report {report_check_types -max_slew -violators}
set violations {}
set in_table 0
foreach line [split $report "\n"] {
  if {[regexp {^-+$} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq "" || [regexp {^(max slew|Pin )} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    fail "unparsed line in the slew report: $line"
  }
  dict set violations $name [list $limit $slew]
}

set misses 0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {![dict exists $violations $name]} {
    continue
  }
  lassign [dict get $violations $name] limit slew
  set inst [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    if {$slew <= $sdc_limit} {
      continue
    }
    set limit $sdc_limit
  }
  if {$misses < 20} {
    puts [format "over %-60s slew %6.3f limit %6.3f" $name $slew $limit]
  }
  incr misses
}

puts [format "corner %s mode %s: %d clock-tree pins, worst slew %.3f ns at %s" \
  $corner $mode [llength $clock_pins] $worst_slew $worst_pin]
if {$misses > 0} {
  fail "$misses clock-tree pins over their slew limit at $corner in $mode"
}
puts "CLOCK SLEW PASS: every clock-tree pin within its limit at $corner in $mode"
exit 0
