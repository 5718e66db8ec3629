=======
full-36
=======

Run full-36 is the first trial of the retouch stage in the chain ahead of the finish stage,
on run full-35's layout of 5d5ca36's RTL. It takes run full-35's build folder (a copy:
every stage to the reroute stage as full-35 left them) and runs the retouch stage on
full-35's rerouted database, then ``make finish`` at 14 threads and ``make -j3 views
THREADS=4``. Every make was given ``-o build/reroute.odb`` (and, after its first step,
``-o build/retouch/eco_skew.odb``), since later flow commits changed inputs of the ECO
stages before it; what those stages hold is run full-35's. Its sign-off was stopped after
the first minutes, when its own slew reading (below) showed new misses, and run full-37
was started in its place. So this run has no sign-off figure.

Retouch stage
=============

.. list-table::
   :header-rows: 1

   * - Step (flow)
     - What its log and report show
   * - balance (57d61ad), 03:54 to 04:08
     - arrivals without derate: clk_line's latest register 5.540 ns, clk_mem's 5.980,
       clk_ing's 5.860; clock_reset's mem_up at 5.220 ns, partners 5.390 to 5.980 ns,
       needs 0.260 ns, room 0.320 ns: a clkbuf_2 ahead of it; slot_req at 5.290 ns
       (needs 0.060, room 0.250): a clkbuf_2; routing to no marker
   * - electrical session, first attempt (57d61ad), 04:08 to 04:14
     - stopped in its detailed routing: its driver upsizing had put a buf_8 between the
       driver and the first split buffer of 10 split nets (mended in 1ca1a0e)
   * - electrical session (1ca1a0e), 04:19 to 04:34
     - 16 nets over the limits on the session's extraction at ss; 10 of them, with
       extracted capacitance more than five times the estimate's, split along their
       routes (7 routes of 4,464 to 4,740 um in 4 pieces, 3 of 2,746 to 3,057 um in 3);
       6 on scaled estimates; 2 drivers at the top of their family split halfway to
       their load (net10312's at x 819, y 1,397 um, over bank 4); 45 nets rerouted;
       13 markers after its detailed routing
   * - reroute, first attempt (1ca1a0e), 04:35 to 04:43
     - 7 nets with guides over a macro routed again; 5 nets over the antenna ratio;
       the round stopped on its first diode, whose name full-35's reroute had already
       used (mended in dbec8a2)
   * - reroute (dbec8a2), 05:06 to 05:23
     - the same 7 nets; a pass; 5 nets over the antenna ratio, 6 diodes, none left;
       0 markers

The global route of the first electrical attempt, read from its database before it was
stopped, ran each piece of the split nets within about its pins' span (0.5 to 1.4 mm),
where the nets had run 2.7 to 4.7 mm round bank 4.

Finish (05:23 to 05:24) and views (05:24 to 05:30). The LEF came out the same as full-35's.

Reading of the final layout
===========================

An OpenROAD session at ss in mode func on the final database and the views' SPEF, with
test_mode's and scan_en's case analysis lifted (as the electrical session reads them),
found 15 pins over their slew limits: u_bank5's din0[31] at 1.87 ns against 0.5 ns, on
the net from wire10367, a buf_16 that the session's repair put in the channel between
banks 4 and 5 (x 1,002.8 um) and whose route the reroute took round bank 5 (guides from x
959 to 1,822 um); wire10364/A at 2.04 ns, on the net from _069678_ (o22ai_4, 180 fF
against its 140 fF), whose guides reach from y 724 to 1,021 um for pins 3 um apart in y;
and 12 pins at 1.69 to 1.73 ns on _046163_ (clkbuf_4, 370 fF against 330 fF). Run
full-35's 14 pins (up to 5.271 ns) were none of them. That session's setup reading is no
sign-off figure: it times the output ports without sign-off's constraints and reads -1.62
ns on run full-35's layout too.

The project's own checks were started beside sign-off; alignment, xcheck and scan_shift
passed before the run was left.

What this run shows
===================

- Splitting a net along its own route mends the detoured nets: none of the 14 pins of
  run full-35 is over the limit after it.
- The repair's new buffers still land in the channel between banks 4 and 5, and the
  nets that the session and the reroute moved can detour in their turn, so one round
  leaves new misses: flow aac9ebe and eb0bdbf block the narrow channels for the
  electrical sessions' legalization and make a second round.
