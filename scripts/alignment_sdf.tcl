# Netlist, SDF and divided-gate list for the alignment simulation with layout delays (openroad -exit)

proc fail {message} {
  puts "ALIGNMENT SDF FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set usage "usage: CORNER=ss_100C_1v60|ff_n40C_1v95 SPEF=file|estimate ODB=file OUT=dir openroad -exit scripts/alignment_sdf.tcl"
set root [file dirname [file dirname [file normalize [info script]]]]
set pdk [env_or PDK_ROOT /nonexistent]/sky130A/libs.ref
set corner [env_or CORNER ""]
set spef [env_or SPEF ""]
set odb_file [env_or ODB ""]
set out [env_or OUT ""]
set sdc_file [env_or SDC $root/constraints/func.sdc]
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

if {$corner ni {ss_100C_1v60 ff_n40C_1v95} || $spef eq "" || $odb_file eq "" || $out eq ""} {
  puts $usage
  fail "CORNER, SPEF, ODB and OUT must be given"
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
file mkdir $out

# Design, views and parasitics
if {[catch {
  read_db $odb_file
  read_liberty $cell_lib

  # The kit has only a typical view of each SRAM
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
if {$estimate} {
  puts "parasitics estimated from placement with the flow's wire model, not extracted"
}

# Icarus splits an SDF port path at an escaped dot as well, so a generate block's dot in
# an instance name becomes an underscore in both the netlist and the SDF.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] < 0} {
    continue
  }
  set new_name [string map {. _} $name]
  if {[$block findInst $new_name] ne "NULL"} {
    fail "renaming $name would repeat $new_name"
  }
  $inst rename $new_name
}

# Dividing gates by the generated clock on their output
set gate_list [open $out/divided_gates.txt w]
set gate_count [dict create clk_mem 0 clk_ing 0]
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set clock [lsearch -inline -regexp $clocks {^clk_(mem|ing)$}]
  if {$clock eq ""} {
    continue
  }
  if {[llength $clocks] != 1} {
    fail "[get_full_name $cell] carries {$clocks}"
  }
  puts $gate_list "$clock [get_full_name $cell]"
  dict incr gate_count $clock
}
close $gate_list
dict for {clock count} $gate_count {
  if {$count == 0} {
    fail "no gate carries $clock"
  }
  puts "$clock gates: $count"
}

# The SDF carries the corner's own delays, without the sign-off derates. The mode's case
# analysis and the disabled scan gate arc would write zero delays on the test paths that
# scan exit drives, so they are lifted once the gates are sorted by clock.
unset_timing_derate
unset_case_analysis [get_ports {test_mode scan_en}]
unset_disable_timing -from CLK -to GCLK [get_cells u_clock_reset/u_root_mux/u_scan_gate]

# Cells that the simulation annotates: every clock gate and every cell with a timing arc
# into one of its pins (the clock tree, the root select and divider, the enable cones back
# to their launching registers). Icarus looks up each SDF cell by a linear search of the
# flat netlist, which for all 94,000 cells takes over twenty minutes, so the rest keep the
# models' zero delay. They reach a gate only through a register.
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set cone [get_fanin -to [get_pins -of_objects $gates -filter "direction == input"] -only_cells -flat]
set annotated [open $out/annotated_cells.txt w]
set annotated_count 0
set names {}
foreach cell [concat $gates $cone] {
  if {![string match sky130_sram* [get_property $cell ref_name]]} {
    lappend names [get_full_name $cell]
  }
}
foreach name [lsort -unique $names] {
  if {$name ne ""} {
    puts $annotated $name
    incr annotated_count
  }
}
close $annotated
puts "cells to annotate: $annotated_count"

# Netlist without physical-only cells, and the SDF
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/muriqui_hfb.v
write_sdf -divider . -digits 4 $out/muriqui_hfb_$corner.sdf
puts "ALIGNMENT SDF WRITTEN: $out/muriqui_hfb.v $out/muriqui_hfb_$corner.sdf"
exit 0
