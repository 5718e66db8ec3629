# Proof for mode shift's false path to the scan flops' D pins: under the shift
# constraints every scan flop's SCE pin is at logic 1, and the Liberty function of each
# scan flop master loads SCD whenever SCE is 1, so no value at D is captured.

proc fail {message} {
  puts "SHIFT CAPTURE FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set cell_lib [env_or PDK_ROOT /nonexistent]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set odb_file [env_or ODB $root/build/final/muriqui_hfb.odb]
set sdc_file [env_or SDC $root/constraints/shift.sdc]
foreach file [list $odb_file $sdc_file $cell_lib] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

# The next-state functions under which SCE = 1 selects SCD
set scan_functions {{(D&!SCE) | (SCD&SCE)} {(D&DE&!SCE) | (IQ&!DE&!SCE) | (SCD&SCE)}}

if {[catch {
  read_db $odb_file
  read_liberty $cell_lib
  set sram_dir [file dirname [file dirname [file dirname $cell_lib]]]/sky130_sram_macros/lib
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![info exists macro_lib($master)]} {
      read_liberty $sram_dir/${master}_TT_1p8V_25C.lib
      set macro_lib($master) 1
    }
  }
  set ::clock_tree_built 1
  cd $root
  read_sdc $sdc_file
} message]} {
  fail "reading the design: $message"
}

# next_state of every cell in the Liberty: the first one in a cell, since its test_cell
# group that follows describes a plain flop
set file [open $cell_lib]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && ![info exists next_state($cell)]
            && [regexp {next_state\s*:\s*"([^"]*)"} $line -> function]} {
    set next_state($cell) $function
  }
}
close $file

set scan_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
if {[llength $scan_flops] == 0} {
  fail "no scan flop in $odb_file"
}
set masters [dict create]
set wrong {}
foreach flop $scan_flops {
  set master [get_property $flop ref_name]
  dict incr masters $master
  set value [sta::pin_sim_logic_value [get_pins [get_full_name $flop]/SCE]]
  if {$value ne "1"} {
    lappend wrong "[get_full_name $flop]/SCE at $value"
  }
}
dict for {master count} $masters {
  if {![info exists next_state($master)]} {
    fail "$master has no next_state in $cell_lib"
  }
  if {$next_state($master) ni $scan_functions} {
    fail "$master loads '$next_state($master)', not SCD under SCE"
  }
  puts [format "%-28s %6d flops, next_state %s" $master $count $next_state($master)]
}
if {[llength $wrong]} {
  puts "[llength $wrong] scan flops have SCE off 1, the first: [lrange $wrong 0 4]"
  fail "[llength $wrong] of [llength $scan_flops] scan flops can capture D in mode shift"
}
puts "SHIFT CAPTURE PASS: SCE is 1 at all [llength $scan_flops] scan flops under [file tail $sdc_file]"
