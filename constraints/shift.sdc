# Scan shift mode
source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [file normalize [info script]]]

# In test mode the root mux selects scan_clk and test_mode holds every dividing enable
# high, so every register runs on scan_clk.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# clk_line clocks only the line side of the root mux in this mode
create_clock -name clk_line -period 12.8 [get_ports clk_line]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Static in shift: test mode on and scan enable on, so every flop shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_en at 1 holds every scan flop's SCE at 1, so each loads SCD and no value at its D
# pin is captured in this mode. The kit's Liberty gives the D checks no condition on SCE,
# so STA would time them as if D were captured: they are false here, setup and hold.
# scripts/shift_capture.tcl proves, on the layout, that every SCE is at 1 under these
# constraints and that each scan flop's function loads SCD then.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *] -filter "lib_pin_name == D"]

# test_mode high clears the root mux's line-side enable within two clk_line cycles, so
# its line clock gate stays shut. STA cannot see that through the flops: without this
# clk_line would clock every register beside scan_clk.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_reset/u_root_mux/u_line_gate]

# The root mux hands over through a two-flop synchronizer from clk_line to scan_clk,
# which keeps a bound of one clk_line period and no hold check. The way back is held
# off by test_mode in this mode, so it has no path.
set_max_delay -ignore_clock_latency 12.8 -from [get_clocks clk_line] -to [get_clocks scan_clk]
# no hold check into the scan-side synchronizer
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks scan_clk]

# The tester holds the resets released through the whole shift. In test mode they
# reach the flops straight from the pins, so a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_line_n rst_mem_n rst_ing_n}]

source $constraints_dir/common.sdc

# The tester drives and strobes every port on scan_clk, with a quarter period each side
set scan_inputs [get_ports {scan_in[*] ing_data[*] ing_be[*] ing_sop ing_eop ing_valid eg_ready ts_time[*] ts_load}]
set scan_outputs [all_outputs]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
