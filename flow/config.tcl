# Flow settings by stage, sourced by every stage script

set design muriqui_hfb
set build $::env(BUILD)
set threads $::env(THREADS)

# kit
set pdk $::env(PDK_ROOT)/sky130A
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk/libs.ref/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The SRAMs have only a typical view. The flow reads run-time copies of it and of their
# LEF, made by make: the Liberty without the 0.04 ns pin transition limit that stops
# repair_design, and the LEF with a gate area on every input so that antenna repair sees them.
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $build/kit/${master}_TT_1p8V_25C.lib
  lappend sram_lefs $build/kit/$master.lef
}

proc read_libraries {} {
  global slow_lib sram_libs
  read_liberty $slow_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
}

# odb keeps the hierarchy divider of flat names escaped
proc plain_name {object} {
  string map {\\/ / \\[ [ \\] ]} [$object getName]
}

set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# synth
set synth_netlist $build/synth/$design.v
set synth_clock_ps 12800

# floorplan
set site unithd
set row_height 2.72
set target_utilization 0.45
set aspect_ratio 1.5
set keepout_fraction 0.10
set core_margin 5.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um: other offsets overflowed
# global routing at the macros' pins.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# macros
set macro_spacing 60.0
set macro_halo 10.0
set middle_channel 140.0
# Bank 7's write pins face the keep-out, and a 20 um strip overflowed at them
set keepout_gap 60.0
# The south row's write pins face the die edge. With the row on the core's edge they had
# a 12 um strip, and bank 1's write data overflowed global routing there (run full-9).
set south_gap 30.0

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set south_pins {clk_line rst_line_n rst_mem_n rst_ing_n ts_time* ts_load scan_clk scan_en scan_in* scan_out* test_mode}
set west_pins {ing_* clk_ing_o}
set east_pins {eg_*}

# pdn
set power_net VPWR
set ground_net VGND
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set keepout_layers {met1 met2 met3 met4}
set route_iterations 24

# place
# Cells fill about 18% of the free core. At a target density of 0.55 the placer packed the
# buffer manager's link table and muxes under bank 5's read pins, where global routing
# overflowed (26,021); 0.40 halved that. 0.35 spreads the logic to about half the free
# area, and routability-driven placement inflates cells where its estimate sees congestion.
set place_density 0.35
set clock_reset_block_width 60.0

# scan
set scan_chains 8
set lockup_master sky130_fd_sc_hd__dlxtn_1
# The clock_reset flops stay off the chains: they generate the clocks and resets
# that test mode bypasses.
set scan_exclude {u_clock_reset/*}
set scan_band 60.0
set clock_roots {
  line u_clock_reset/u_root_mux/u_root_or
  mem u_clock_reset/u_mem_mux/u_cell
  ing u_clock_reset/u_ing_mux/u_cell
}
set synchronizer_first_stage {*sync*/meta*}
