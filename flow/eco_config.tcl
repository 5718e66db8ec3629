# ECO settings, sourced after config.tcl by the ECO's scripts only, so that a change here
# reruns the ECO and not the stages before it

set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The typical corner (the ECO's hold session at tt) takes the mean of the two fits: it was
# not fitted itself. It serves only the estimate of new wires in that session.
set typical_rc {}
foreach layer {met1 met2 met3 met4} {
  set values {}
  foreach i {0 1} {
    lappend values [expr {([lindex [dict get $layer_rc slow $layer] $i] + [lindex [dict get $layer_rc fast $layer] $i]) / 2.0}]
  }
  lappend typical_rc $layer $values
}
dict set layer_rc typical $typical_rc
unset typical_rc values

# ECO sessions in order (Makefile), each with its corner and mode: hold in mode shift at
# ss; setup, hold and slew at ss; hold at ff; hold at tt; a last slew and capacitance
# repair at ss, since the hold buffers of the ff and tt sessions can drive long nets, and
# the antenna round after it.
set eco_corners [dict create shift slow slow slow fast fast typical typical final slow]
# Nets longer than this get repeaters in the ECO's slew repair: run full-12's worst slew
# (3.67 ns at ss) was an 840 um net that the router had taken along met2, which the
# estimate, weighted towards met4, did not see. On a copy of full-12's database, 400 um
# found 3,437 long wires and left setup at -0.82 ns after 5,073 buffers; 1,000 um found
# 414, and setup stayed met (+0.40 ns by the session's own estimate).
set eco_max_wire_um 1000
set eco_slew_margin 20
set eco_cap_margin 20
