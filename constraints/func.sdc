# Functional mode
source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [file normalize [info script]]]

# clocks
create_clock -name clk_line -period 12.8 [get_ports clk_line]

# The divided clocks start on the scan bypass mux after each divider register, since a
# generated clock on the register's own output stops the clock tree builder. Both
# rise on the clk_line edge where the down counter steps from 00 to 11.
create_generated_clock -name clk_mem -source [get_ports clk_line] -divide_by 2 \
  [get_pins u_clock_reset/u_mem_mux/u_cell/X]
create_generated_clock -name clk_ing -source [get_ports clk_line] -divide_by 4 \
  [get_pins u_clock_reset/u_ing_mux/u_cell/X]

create_generated_clock -name clk_ing_o -source [get_pins u_clock_reset/u_ing_mux/u_cell/X] \
  -divide_by 1 [get_ports clk_ing_o]

# scan_clk clocks only the scan side of the root mux in this mode
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.4 [get_clocks {clk_line scan_clk}]
set_clock_uncertainty -setup 0.8 [get_clocks clk_mem]
set_clock_uncertainty -setup 1.5 [get_clocks {clk_ing clk_ing_o}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls are static in functional mode: the root mux selects clk_line, the
# bypass muxes select the dividers, and clock gates and scan flops take their
# functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_mode low clears the root mux's scan-side enable flops, so its scan clock gate
# stays shut. STA cannot see that through the flops: without this scan_clk would clock
# every register beside clk_line.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_reset/u_root_mux/u_scan_gate]

# test_mode low clears bypass_select at the first falling root edge, so the bypass muxes
# pass the dividers. Without this the divided clocks would take their late latency
# through bypass_select, a whole root tree and a register later than the dividers.
set_disable_timing -from S -to X [get_cells {u_clock_reset/u_mem_mux/u_cell u_clock_reset/u_ing_mux/u_cell}]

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
