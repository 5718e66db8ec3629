# Slew at every SRAM input pin at ss against the specification's 0.5 ns
# (openroad -exit scripts/sram_slew.tcl)

proc fail {message} {
  puts "SRAM SLEW FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set usage "usage: SPEF=file|estimate \[ODB=file SDC=file LIMIT=ns\] openroad -exit scripts/sram_slew.tcl"
set root [file dirname [file dirname [file normalize [info script]]]]
set pdk [env_or PDK_ROOT /nonexistent]/sky130A/libs.ref
set spef [env_or SPEF ""]
set odb_file [env_or ODB $root/build/final/muriqui_hfb.odb]
set limit [env_or LIMIT 0.5]
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sdc_file [env_or SDC $root/constraints/func.sdc]

if {$spef eq ""} {
  puts $usage
  fail "SPEF must be given"
}
set inputs [list $odb_file $sdc_file $cell_lib]
if {$spef ne "estimate"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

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
  set_propagated_clock [all_clocks]
  if {$spef eq "estimate"} {
    set ::env(BUILD) [env_or BUILD build]
    set ::env(THREADS) [env_or THREADS 4]
    source flow/config.tcl
    set_wire_model slow
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
} message]} {
  fail "cannot load the design: $message"
}

# Every input of every SRAM macro, clock pins included
set pins {}
foreach inst [get_cells *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend pins {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
}
if {[llength $pins] == 0} {
  fail "no SRAM input pins in $odb_file"
}

set misses 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    fail "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    if {$misses < 20} {
      puts [format "over %-50s slew %6.3f limit %5.2f" [get_full_name $pin] $slew $limit]
    }
    incr misses
  }
}
puts [format "ss_100C_1v60: %d SRAM input pins, worst slew %.3f ns at %s, %d over %.2f ns" \
  [llength $pins] $worst $worst_pin $misses $limit]
if {$misses > 0} {
  fail "$misses SRAM input pins over $limit ns at ss"
}
puts "SRAM SLEW PASS: every SRAM input within $limit ns at ss"
exit 0
