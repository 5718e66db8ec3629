# Settings of the closing session, the ECO session that the Makefile's closing stage runs
# on the retouched database (flow/eco.tcl says what it repairs). Sourced after
# flow/config.tcl by flow/extract.tcl, flow/eco.tcl and flow/eco_route.tcl. They stand in
# a file of their own so that adding the session changed no input of the stages up to
# routing, whose databases run full-31 took from run full-30's build.
dict set eco_corners closing slow
dict set eco_antenna_rounds closing 1
# Further detailed-routing passes at the end of a session while the router's report has
# markers (flow/eco_route.tcl); sessions not named here have none
set eco_marker_rounds [dict create closing 3]
