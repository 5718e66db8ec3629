# Filler cells, final database and DEF, GDS and the layout picture
source flow/config.tcl
set_thread_count $threads

# An ECO run passes its own database and output folder
set source_db $build/eco_final.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set source_db $::env(FINISH_INPUT)
}
set final_dir $build/final
if {[info exists ::env(FINISH_DIR)]} {
  set final_dir $::env(FINISH_DIR)
}
file mkdir $final_dir

read_db $source_db

# Filler cells only: decap cells placed after routing can break spacing to wires
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $final_dir/$design.odb
write_def $final_dir/$design.def

# GDS from the DEF with the kit's layer map, cell and SRAM layouts merged. Every path is
# absolute: KLayout takes a relative LEF path from the DEF's folder, and without the SRAM
# LEF it placed the mirrored banks a macro height too low (run full-10).
set gds_files [list $cell_dir/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}
set layout_script [file join [file dirname [info script]] layout.py]
exec klayout -zz \
  -rd design=$design \
  -rd def_file=[file normalize $final_dir/$design.def] \
  -rd lef_files=[join [lmap file [concat $tech_lef $cell_lef $sram_lefs] {file normalize $file}] ,] \
  -rd gds_files=[join [lmap file $gds_files {file normalize $file}] ,] \
  -rd layer_map=$pdk/libs.tech/klayout/tech/sky130A.map \
  -rd layer_properties=$pdk/libs.tech/klayout/tech/sky130A.lyp \
  -rd gds_file=$final_dir/$design.gds \
  -rd picture_file=$final_dir/$design.png \
  -r $layout_script >@ stdout 2>@ stderr
