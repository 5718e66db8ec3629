source flow/config.tcl
set_thread_count $threads
read_db $build/pins.odb

add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground

# Taps, with the rows cut around each macro and its halo
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

set_voltage_domain -name Core -power $power_net -ground $ground_net

# Rails on met1, straps on met4 and met5. The chip feeds the block from its met5 straps
# at the block edge, so met5 carries the pins.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' supply pins run upright on met4, so met5 crosses them
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains Core -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

write_db $build/pdn.odb
