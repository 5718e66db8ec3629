==========================================================
Antenna rounds after routing: why nets stay over the ratio
==========================================================

Trial antenna-rounds, on run full-34's final-session database (build/eco_final.odb of
5d5ca36's RTL, flow b4701e3), which leaves 19 nets over the antenna ratio. Each case
makes one antenna round from that database, then one detailed-routing pass with the
flow's settings (24 iterations, flow/guides.tcl), then check_antennas. The scripts were
run by hand in scratch folders; they load the flow's settings and procs from the tree.

What was over the ratio
=======================

The 19 nets on the final-session database: 10 on met3, 6 on met1 and 3 on met2, ratios
403 to 1,021 against 400. 4 of them (_007222_, _038707_, _040304_, net2498) carried
diodes from the final session's rounds, each beside a different gate of the net than
the one now over the ratio; the other 15 had no diode.

A new diode is a new pin, and detailed routing connects no pin to a net's kept wires, so
each repaired net is routed again from its start, and its new route can put any of its
other gates over the ratio.

Cases
=====

.. list-table::
   :header-rows: 1

   * - Case
     - Round
     - Threads
     - Diodes
     - Nets over after the pass
   * - A: the reroute stage's round as of b4701e3
     - repair_antennas -iterations 1 -ratio_margin 30: diodes beside the gates it finds
       over the ratio less the 30% margin (GRT-0012: 56 such gates)
     - 8
     - 85, on 56 nets
     - 5: _040304_ (4 gates on met3, 471), net2488 (met3, 578), net7166 (met3, 831),
       net8169 (2 gates on met2, 435) and net3257 (met3, 492); the first four got
       diodes in this round beside other gates of theirs, net3257 got none
   * - B: flow/antenna.tcl
     - a diode beside every gate input of each of the 19 nets that has none within
       10 um, placed on its gate's cell and legalized with every other cell held (116
       placed, at most 7.3 um moved); the 19 nets routed again globally
     - 6
     - 116, on the 19 nets
     - 0

Each pass ended with no marker. Run full-34's reroute stage, which made case A's round
after its own routing pass (14 threads), read 19, 6 and 5 nets over the ratio after 0, 1
and 2 rounds.

What changed
============

The reroute stage's antenna rounds (flow/reroute_route.tcl) use case B's round
(flow/antenna.tcl) and name the nets left in the log. The final session's rounds
(flow/eco_route.tcl) are as they were, since the reroute stage follows them.

What was not tried: case B with a second round, and case B on other databases. Case B
does not stop a routing pass from putting a net that got no diode over the ratio, which
case A's net3257 shows can happen.
