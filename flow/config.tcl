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
set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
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

# Cells that break npc.2 (nitride poly cut spacing) when they abut some others: conb_1
# beside o21ai_0 or and3_1, and and2_0 beside o21ai_0 (the one marker of run full-11).
# Every legalisation keeps a site free on each side of them.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and3_1}

# floorplan
set site unithd
set row_height 2.72
set target_utilization 0.45
# The outline froze with the RTL at b8bd2a4, where 45% gave this height before the rows
# were snapped (3,552.58 x 2,365.96 um). The clock revision added about 700 cells, and the
# outline stays.
set frozen_die_height 2368.5
set aspect_ratio 1.5
set keepout_fraction 0.10
# sites left free between the rows' ends and the keep-out
set keepout_edge_sites 2
set core_margin 5.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um: other offsets overflowed
# global routing at the macros' pins.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# macros
set macro_spacing 60.0
set macro_halo 10.0
set middle_channel 140.0
# Bank 7's write pins face the keep-out, and a 20 um strip overflowed at them. With
# 60 um, the write nets of banks 6 and 7 overflowed global routing there (run full-20).
set keepout_gap 110.0
# The north row's write pins and the descriptor macros' write pins face each other. In a
# 65 um strip, repair buffers and SRAM input nets routed round the macros (1.1 pF, 14 ns
# at bank 5's din0 in a trial on run full-19's ECO). At 130 um the strip was still full:
# global routing took six ingress data nets 4 to 7 mm round the middle bank row (run
# full-23, review M1). At 200 um the routing stage's global route and repairs of a trial
# left no net more than 1 mm outside its pins' box (two at 130 um), and worst setup
# -0.18 ns against -1.06 ns (runs, place-descriptor-gap).
set descriptor_gap 200.0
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

# ECO sessions on the routed database, in the order that the Makefile runs them, each with
# its corner (flow/eco.tcl says what each repairs)
set eco_corners [dict create skew slow shift slow slow slow fast fast electrical slow typical typical final fast]
# Antenna rounds at the end of each ECO session (flow/eco_route.tcl says why these counts)
set eco_antenna_rounds [dict create skew 0 shift 0 slow 0 fast 3 electrical 2 typical 2 final 2]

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
}
# Every clock gate of a divided domain divides the root clock, so a register behind one of
# these is in that domain; the names match the flow's clones too
set divided_gates {
  mem {u_buffer_manager/* u_release_scheduler/* u_gate_control/* u_config_regs/* u_clock_reset/u_mem_gate/*}
  ing {u_ingress/* u_clock_reset/u_ing_gate/* u_clock_reset/u_ing_o_gate/*}
}
set synchronizer_first_stage {*sync*/meta*}

# Wire model, fitted to extraction. The technology LEF gives about 0.09 fF/um, while the
# extraction of run full-10's routed layout gives 0.18 to 0.22 fF/um, so every repair before
# routing saw half the load (run full-10 read -0.07 ns at global route and -14.14 ns at
# sign-off). scripts/calibrate_rc.py fits each net's extracted capacitance and resistance
# to its routed length per layer at the maximum rules (slow corner) and the minimum rules
# (fast corner). Units: kohm/um and pF/um. The cut resistances are those that sign-off's
# extraction sets, in kohm. These values are its fit to run full-23's final layout and
# views' extraction (27,920 nets over 50 um, median error 4.9% at ff and 5.9% at ss); the
# fit to full-10's layout, used up to full-23, gave 1 to 6% less capacitance.
set layer_rc [dict create \
  slow {met1 {1.664e-3 1.923e-4} met2 {1.638e-3 1.904e-4} met3 {1.903e-4 2.245e-4} met4 {1.863e-4 2.151e-4}} \
  fast {met1 {9.343e-4 1.611e-4} met2 {9.094e-4 1.481e-4} met3 {8.616e-5 1.868e-4} met4 {8.259e-5 1.786e-4}}]
set via_rc {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

# Layer and via values for the global-route estimate, and for estimates from placement a
# signal wire with met1 and met3 across and met2 and met4 along, weighted by the routed
# lengths of the fitted nets of run full-23 (met1 2,567 mm, met2 2,403, met3 1,870, met4
# 628); clock wires run on met3 across and met4 along.
# scale multiplies the signal wires' resistance and capacitance, as a detour of that
# factor would (flow/eco.tcl's repair of nets that read over the limits once routed)
proc set_wire_model {corner {scale 1.0}} {
  global layer_rc via_rc
  set rc [dict get $layer_rc $corner]
  dict for {layer values} $rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  dict for {via ohms} $via_rc {
    set_layer_rc -via $via -resistance $ohms
  }
  set weighted {}
  set lengths [dict create met1 2567 met2 2403 met3 1870 met4 628]
  foreach pair {{met1 met3} {met2 met4}} {
    set total [expr {[dict get $lengths [lindex $pair 0]] + [dict get $lengths [lindex $pair 1]]}]
    set r 0.0
    set c 0.0
    foreach layer $pair {
      set share [expr {[dict get $lengths $layer] / double($total)}]
      set r [expr {$r + $share * [lindex [dict get $rc $layer] 0]}]
      set c [expr {$c + $share * [lindex [dict get $rc $layer] 1]}]
    }
    lappend weighted $r $c
  }
  lassign [lmap value $weighted {expr {$value * $scale}}] h_r h_c v_r v_c
  set_wire_rc -signal -h_resistance $h_r -h_capacitance $h_c -v_resistance $v_r -v_capacitance $v_c
  set_wire_rc -clock -h_resistance [lindex [dict get $rc met3] 0] -h_capacitance [lindex [dict get $rc met3] 1] \
    -v_resistance [lindex [dict get $rc met4] 0] -v_capacitance [lindex [dict get $rc met4] 1]
  puts [format "wire model (%s, scale %.2f): signal %.3g/%.3g across, %.3g/%.3g along (kohm/um, pF/um)" $corner $scale $h_r $h_c $v_r $v_c]
}
