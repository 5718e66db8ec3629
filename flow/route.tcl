# Global route with repair and antenna diodes, then detailed route
source flow/config.tcl
set_thread_count $threads

# Slow corner only (see cts.tcl for why not both at once). Hold at the fast corner was
# repaired after the tree, and the ECO stage checks it again on the routed database.
read_libraries
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_model slow
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1

# The kit cells that the RTL instantiates are dont_touch, which stops repair from
# buffering the nets into them (RSZ-3006): released here, held again at the end
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
file mkdir $build/reports

# Routing layers and capacity. The lower layers are reduced for pin access beside
# the SRAMs. With 0.45 and 0.35 on met1 and met2, the revised clock tree's placement
# overflowed by 2,783 (run full-18); 0.30 and 0.20 routed it globally without overflow
# (a trial on full-18's clock-tree database).
# Clock nets may use met2 from global routing on: with the leaves' many short nets on
# met3 and met4 alone, global routing overflowed at the SRAM pin edges (run full-14)
set_routing_layers -signal $signal_layers -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# global route
pin_access
# A first pass may end with overflow: detailed routing then runs on it, and the overflow
# and any routing violation stand in the reports and in sign-off.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Slew and capacitance repair with the margins of the ECO's repair (flow/eco.tcl) and with
# the case analysis on test_mode and scan_en lifted as there, so that the nets that the
# ECO would repair after detailed routing are repaired ahead of it: in run full-32 the
# ECO's electrical session rerouted 5,017 nets, and its incremental global route laid
# detours of about 1 pF that setup at ss did not recover from. It runs on the placement
# estimate, as the ECO's does, inside an incremental global route that routes every net
# it changes at its end: on global-route parasitics each repeater that it placed routed
# the changed nets again over the whole grid, and run full-33's first attempt was still
# in it after 40 min.
global_route -start_incremental
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_margin.rpt
estimate_parasitics -global_routing

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

set hold_margin 0.05
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# antennas
set diode sky130_fd_sc_hd__diode_2
repair_antennas $diode -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/antenna_global_route.rpt

report_worst_slack -max
report_worst_slack -min
report_tns
source flow/guides.tcl
clear_guide_congestion
write_guides $build/route.guide
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
write_db $build/grt.odb

# detailed route
# Iterations are bounded, so that a route that does not converge still ends
set route_arguments [list \
  -droute_end_iter $route_iterations \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log \
  -verbose 1]
detailed_route {*}$route_arguments

# No antenna round after detailed routing: each is a detailed-routing pass over the whole
# block (about 38 min each in run full-32, from 62 to 29 nets over the ratio), and the
# ECO's sessions break the rule again; the ECO's final session makes the rounds
# (flow/closing.tcl) and the reroute stage one more.
check_antennas -report_file $build/reports/antenna_route.rpt

if {![design_is_routed]} {
  error "Design has unrouted nets"
}

write_db $build/route.odb
