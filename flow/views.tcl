# Hand-off views of the final layout, one corner a session
source flow/config.tcl
set_thread_count $threads

# With several corners loaded, a fast view takes the slow clock-to-output and hides
# hold misses at the chip level, so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
set rcx_dir $pdk/libs.tech/openlane
set corner_libs [dict create \
  slow $slow_lib \
  typical $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $fast_lib]
set corner_names [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
set corner_rules [dict create \
  slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
  typical $rcx_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rcx_dir/rules.openrcx.sky130A.min.calibre]
set corner_name [dict get $corner_names $corner]

set source_db $build/final/$design.odb
if {[info exists ::env(VIEWS_INPUT)]} {
  set source_db $::env(VIEWS_INPUT)
}
set views_dir $build/views
file mkdir $views_dir

read_liberty [dict get $corner_libs $corner]
foreach sram_lib $sram_libs {
  read_liberty $sram_lib
}
read_db $source_db

# Constraints for hand-off, one mode a session on the typical parasitics. Read once and
# with their drivers, since the constraint helpers refuse a second reading of a port.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $views_dir/${design}_$corner_name.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/$mode.sdc
  exit
}

# parasitics
define_process_corner -ext_model_index 0 $corner_name
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $views_dir/${design}_$corner_name.spef

# write_timing_model counts a port's driving cell into every arc, so the model is
# written with the SDC's drivers left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
read_spef $views_dir/${design}_$corner_name.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner_name -cell_name $design $views_dir/${design}_$corner_name.lib

# Netlist and abstract once, from the typical session
if {$corner eq "typical"} {
  set physical_only {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell isFiller] || [$cell getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical_only [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
