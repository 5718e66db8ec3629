# ECO settings that differ from flow/config.tcl's, sourced after it by flow/extract.tcl,
# flow/eco.tcl and flow/eco_route.tcl. They stand in a file of their own so that the
# ECO's order could change while the stages up to routing kept their inputs.
#
# The closing session repeats the slow session (setup and hold at ss) on the balanced
# database (Makefile, stage closing; flow/eco.tcl says what it repairs).
dict set eco_corners closing slow

# Antenna rounds. Each round is one more detailed-routing pass over the whole block, and
# in run full-30 the fast session's three rounds took 56 min and the electrical session's
# two most of its 55 min, while the sessions after them broke the rule again (153 nets
# after the electrical session's reroutes). The rounds are therefore made last: two in the
# final session (hold at ff, the ECO's last session); the reroute stage has one of its own.
# ECO_ANTENNA_ROUNDS sets a session's count from outside (make touchup, outside the chain).
dict set eco_antenna_rounds fast 0
dict set eco_antenna_rounds electrical 0
dict set eco_antenna_rounds typical 0
dict set eco_antenna_rounds final 2
dict set eco_antenna_rounds closing 0
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && [info exists ::env(ECO_SESSION)]} {
  dict set eco_antenna_rounds $::env(ECO_SESSION) $::env(ECO_ANTENNA_ROUNDS)
}

# Sessions whose repair includes the slew and capacitance repair at their corner
# (flow/eco.tcl). The typical and final sessions repaired them too up to run full-31, and
# there the typical session's 260 rerouted nets took 2 h 8 min of detailed routing and
# left 199 markers. The closing session at ss repairs them after its setup and hold repair
# instead of a touch-up stage of its own: in run full-32 each detailed-routing pass of the
# routing stage took about 38 min, and a build with the touch-up stage in its chain would
# not have reached sign-off within a session.
set eco_electrical_sessions {electrical closing}

# Further detailed-routing passes at the end of a session while the router's report has
# markers (flow/eco_route.tcl). None: in run full-31's trials, passes on markers of nets
# whose guides cross a macro kept or raised them (14 to 46), and the reroute stage cleared
# them (208 to 0).
set eco_marker_rounds [dict create]
