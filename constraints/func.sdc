# Functional mode
source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [file normalize [info script]]]

# clocks
create_clock -name clk_line -period 12.8 [get_ports clk_line]

# Divided clocks. Every clock gate of a divided domain passes only the root edges that its
# domain's dividing enable lets through, so each gate's output carries that domain's clock.
# The gates are found by name, which the flow's clones keep, and this file is read again
# after cloning. clk_mem and clk_ing are high for one clk_line high phase.
set divided_gates {
  clk_mem {u_buffer_manager/* u_release_scheduler/* u_gate_control/* u_config_regs/* u_clock_reset/u_mem_gate/*}
  clk_ing {u_ingress/* u_clock_reset/u_ing_gate/* u_clock_reset/u_ing_o_gate/*}
}
set divided_edges {clk_mem {1 2 5} clk_ing {1 2 9}}

# Cells of one kit cell type whose names match any of the patterns
proc cells_matching {lib_cells patterns} {
  set found {}
  foreach cell [get_cells -filter "ref_name =~ $lib_cells" *] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

foreach {clock patterns} $divided_gates {
  set gates [cells_matching sky130_fd_sc_hd__sdlclkp* $patterns]
  create_generated_clock -name $clock -source [get_ports clk_line] -edges [dict get $divided_edges $clock] \
    [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
}

# clk_ing_o, the forwarded clock, at its port: clk_ing's waveform, traced from clk_line
# through the trunk, its own gate and the port's leaf and delay cells. Defined from its
# gate's output with clk_ing as master, OpenSTA gave it 0.43 ns of latency at ff on the
# clock-tree databases of the channel trunk, against 2.46 ns along its path, and read
# 1.7 ns of hold misses at every west input.
create_generated_clock -name clk_ing_o -source [get_ports clk_line] -edges {1 2 9} [get_ports clk_ing_o]

# scan_clk clocks only the scan side of the root mux in this mode
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.4 [get_clocks {clk_line scan_clk}]
set_clock_uncertainty -setup 0.8 [get_clocks clk_mem]
set_clock_uncertainty -setup 1.5 [get_clocks {clk_ing clk_ing_o}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls are static in functional mode: the root mux selects clk_line, the
# dividing enables follow the counter, and clock gates and scan flops take their
# functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_mode low clears the root mux's scan-side enable flops, so its scan clock gate
# stays shut. STA cannot see that through the flops: without this scan_clk would clock
# every register beside clk_line.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_reset/u_root_mux/u_scan_gate]

# A divided gate's enable is its unit's enable ANDed, in a kit and2 cell, with the dividing
# enable, which is low ahead of every clk_line edge but the domain's own. The unit's enable
# is therefore sampled only at the domain's next edge, one whole divided period after a
# launch in that domain, and the and2 keeps its output low in between. clk_ing launches
# into clk_mem gates come at common edges, so they get clk_mem's period as well. The
# testbench asserts that each dividing enable is high exactly ahead of its clock's edges.
set mem_and_cells [cells_matching sky130_fd_sc_hd__and2* {u_buffer_manager/*/u_and u_release_scheduler/*/u_and u_gate_control/*/u_and u_config_regs/*/u_and}]
set mem_enables [get_pins -of_objects $mem_and_cells -filter "lib_pin_name == A"]
set ing_enables [get_pins -of_objects [cells_matching sky130_fd_sc_hd__and2* {u_ingress/*/u_and}] -filter "lib_pin_name == A"]
# one clk_mem period into clk_mem gates
set_multicycle_path -setup 2 -from [get_clocks {clk_mem clk_ing}] -through $mem_enables
set_multicycle_path -hold 1 -from [get_clocks {clk_mem clk_ing}] -through $mem_enables
# one clk_ing period into clk_ing gates
set_multicycle_path -setup 4 -from [get_clocks clk_ing] -through $ing_enables
set_multicycle_path -hold 3 -from [get_clocks clk_ing] -through $ing_enables

# The root mux hands over through two-flop synchronizers between clk_line and
# scan_clk. These crossings keep a bound of one clk_line period and no hold check.
set_max_delay -ignore_clock_latency 12.8 -from [get_clocks clk_line] -to [get_clocks scan_clk]
# the same bound on the way back from scan_clk
set_max_delay -ignore_clock_latency 12.8 -from [get_clocks scan_clk] -to [get_clocks clk_line]
# no hold check into the scan-side synchronizer
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks scan_clk]
# no hold check into the line-side synchronizer
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_line]

source $constraints_dir/common.sdc

# West: ingress against clk_ing_o at its pin
set ingress_inputs [get_ports {ing_data[*] ing_be[*] ing_sop ing_eop ing_valid}]
set_input_delay -clock clk_ing_o -max 24.0 $ingress_inputs
set_input_delay -clock clk_ing_o -min 0.0 $ingress_inputs
set_output_delay -clock clk_ing_o -max 23.0 [get_ports ing_ready]
set_output_delay -clock clk_ing_o -min 0.0 [get_ports ing_ready]

# clk_ing_o carries the clock itself, so no data path ends there. A clock cannot be
# referenced on its own port, so the nominal delay is against clk_ing.
set_output_delay -clock clk_ing 0.0 [get_ports clk_ing_o]

# East and south budgets count from the mean clk_line arrival at the registers
set line_arrival [at_mean_arrival clk_line]

# East: egress
set egress_outputs [get_ports {eg_data[*] eg_ctl[*] eg_valid}]
set_output_delay {*}$line_arrival -max 5.9 $egress_outputs
set_output_delay {*}$line_arrival -min 0.0 $egress_outputs
set_input_delay {*}$line_arrival -max 6.4 [get_ports eg_ready]
set_input_delay {*}$line_arrival -min 0.0 [get_ports eg_ready]

# South: time load
set time_inputs [get_ports {ts_time[*] ts_load}]
set_input_delay {*}$line_arrival -max 5.1 $time_inputs
set_input_delay {*}$line_arrival -min 0.0 $time_inputs

# Resets are asynchronous and enter two-flop synchronizers on clk_line, which take a
# release in any cycle. Each keeps a bound of half a clk_line period, so that the
# synchronizers of one reset see it in the same cycle, and has no hold check.
set reset_inputs [get_ports {rst_line_n rst_mem_n rst_ing_n}]
set_input_delay -clock clk_line 0.0 $reset_inputs
# half a clk_line period into the reset synchronizers
set_max_delay -ignore_clock_latency 6.4 -from $reset_inputs
# an asynchronous reset has no hold check
set_false_path -hold -from $reset_inputs

# Scan ports have the shift mode's budgets. In this mode scan_in reaches only scan
# data pins that scan_en holds off, so it keeps a bound of one scan_clk period in
# place of a check against the functional clocks, and no hold check.
set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*]}]
# one scan_clk period in place of the functional clocks
set_max_delay 40.0 -from [get_ports {scan_in[*]}]
# scan_en holds these pins off, so no hold check
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan_out shows the last flop of each chain, which nothing reads in this mode
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
