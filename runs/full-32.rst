=======
full-32
=======

Run full-32 lays out the RTL of 5d5ca36 with a shorter ECO order, so that a build from an
empty folder to sign-off might fit one session; the machine of this session had no build
folder of run full-31, so it is one build from an empty folder. It ran in a clean clone of
main at 3d90fb6, started at 15:18 as ``make route THREADS=12``; before its ECO began the
clone was brought to dfaba72, whose stages up to routing have the same inputs as 3d90fb6's.
The ECO's order at dfaba72:

- the ECO's sessions skew, shift, slow, fast, electrical and typical, with no antenna
  round in any of them (run full-30's fast session made three, its electrical session
  two), and the typical session repairing hold at tt only;
- the balance stage, across domains at ss, on the typical session's database;
- the closing session: setup and hold at ss, then the electrical session's slew and
  capacitance repair at ss, on the balanced database;
- the final session: hold at ff, then two antenna rounds;
- the reroute stage, then finish and views.

The touch-up and retouch stages and the closing session's marker passes are no longer in
the chain. cae1ee1 had first kept the touch-up stage last, with one antenna round; the
routing stage's pace on this machine (below) took it out again before the ECO began. From
the ECO on, the run went on as ``make eco``, ``make balance``, ``make closing``, ``make
final``, ``make reroute`` and ``make finish`` at 14 threads and ``make -j3 views
THREADS=4``, driven by a script in the build cache.

The machine was of the same kind as full-28's (15 cores, 47 GiB) but had an Intel Xeon at
2.0 GHz, where full-28 to full-31 had an AMD EPYC. CI (``.ci/run`` on cae1ee1, niced, 8
threads) ran beside the run from 15:19 to 16:37, during the routing stage's first
detailed-routing pass.

Synthesis, placement, tree and routing
======================================

Every figure equals run full-30's, which repeats the flow at 12 threads on a machine of
another processor: 80,192 cells; the tree stage's insertion estimate 5.296 / 5.232 / 5.290
ns (clk_mem / clk_line / clk_ing), clk_mem's skew 0.517 ns, setup -1.54 ns and hold
+0.25 ns after its repair; global routing with no overflow (10,594,170 um); setup -0.59 ns
(TNS -1.52 ns) and hold +0.11 ns after the routing stage's repair on the estimate;
detailed routing to no marker, and the antenna rounds from 62 to 29 nets over the ratio.

How long: synthesis to the tree 24 min (15:18 to 15:42); the routing stage 3 h 12 min
(15:42 to 18:54; full-30: 2 h 2 min), of which each of the two antenna rounds' detailed
routing took about 38 min.

ECO and the stages after it
===========================

.. list-table::
   :header-rows: 1

   * - Session or stage
     - What its log shows
   * - skew (18:54 to 19:23)
     - full-30's figures: latest sinks 6.220 / 5.760 / 6.080 ns (clk_mem / clk_line /
       clk_ing), 1,414 delay cells, setup -0.93 ns on the extraction and -0.74 ns after
       the insertion; the first routing attempt stopped with DRT-1231 at the same reset
       pin as in full-30 (its net mem_reset_tree_net_335 lost its wires), the second went
       from 3,138 markers to none in 19 min
   * - shift (to 19:26)
     - nothing to repair
   * - slow (to 19:38)
     - -0.75 ns at pick_cell[1]; pins swapped, +0.22 ns on the estimate; routing 9 min
   * - fast (to 19:51)
     - hold +0.03 to +0.05 ns at ff; routing 10 min, no antenna round
   * - electrical (19:51 to 20:31)
     - began at setup -0.72 ns and hold +0.25 ns; 5,017 nets rerouted; its routing ended
       its 24 iterations with 34 markers, which no later session counts
   * - typical (to 20:34)
     - nothing to repair at tt
   * - balance (20:34 to 20:50)
     - latest registers 5.770 / 6.240 / 6.110 ns (clk_line / clk_mem / clk_ing), 23,559
       pairs across domains, 8 clkbuf_2 ahead of register clock pins (clock_reset's
       ing_up and mem_up, egress's slot_req, five bits of time_base's time_ns; mem_up
       needed 0.24 ns); its routing ended with 41 markers
   * - closing (from 20:50)
     - setup -5.22 ns at ss on its extraction (pick_length[5] of the scheduler, 33
       endpoints failing); its setup repair stopped at once with RSZ-0074 ("Failed to
       build tree from global routes for pin u_egress/slot_req/Q and net slot_req: found
       route to 2 pins, expected 8"), which flow/eco.tcl records and passes over, so no
       setup was repaired; hold had nothing to repair; its slew repair found nets of
       0.94 to 1.10 pF extracted against 33 to 93 fF on the estimate (net10021,
       net10027, _045274_ and others), each repaired on the estimate scaled by 5; 50
       nets over the limits on its extraction, 26 drivers upsized; setup +0.49 ns and
       hold +0.37 ns on its own estimate afterwards, which does not see the detours; its
       routing ended with 24 markers (20:50 to 21:08)
   * - final (from 21:08)
     - hold at ff: 2 endpoints, 2 hold buffers; the first routing attempt stopped with
       DRT-1231 and the second went from 5,832 markers to 23 by 21:53; its two antenna
       rounds were still to come when this record was written

So the flow of dfaba72 does not close setup at ss on this RTL: the electrical session's
incremental global route under congestion (GRT-0115) again laid detours of about 1 pF, as
in run full-30, and the closing session, which was to repair the setup that they cost,
stopped on a net whose global route reaches 2 of its 8 pins. Why slot_req's route was
incomplete in the closing session's reading of the balanced database was not traced; the
balance stage had put a clkbuf_2 ahead of that register's clock pin and routed it
incrementally. run full-30's trial of the same repair, on the electrical session's
database with no balance stage between, did not stop.

The run was going on in its final session at 21:55, when this record was last written,
with the reroute stage, finish and views still to come, and the session's end stops it; its build folder does not outlast the session, since this
session's machine had no build folder of the sessions before.

Skew after the balance stage
============================

``scripts/clock_skew.tcl`` (CORNER=ss_100C_1v60) was run outside the flow, at one thread,
on the balance stage's database with the closing session's extraction at ss, which is of
that database. Every skew figure was within 0.6 ns; clk_line -> clk_mem, 0.720 ns on
full-31's fast-session database, read 0.530 ns. The insertion figures missed, later than
full-28's 5.12 / 5.34 / 5.19 and 5.85 ns:

.. code-block:: text

   domain     sinks insertion  skew  latest sink
   clk_line    4104     5.500  0.400 u_egress/g_slot[0].data[10]
   clk_mem    22850     5.940  0.590 u_release_scheduler/g_stream[16].stored_release[0]
   clk_ing     3418     5.820  0.590 u_ingress/g_budget[11].budget[12]
   clk_ing_o port       6.642
   pairs                         skew  worst pair
   clk_line -> clk_mem   8389   0.530  u_clock_reset/mem_up -> u_release_scheduler/g_stream[16].stored_release[0]
   clk_mem -> clk_line    903   0.410
   clk_line -> clk_ing   1294   0.480
   clk_ing -> clk_mem   12972   0.410

This is one corner on an intermediate database; no ff figure was read, and the sessions
after the balance stage change the arrivals again.

How long
========

Synthesis to the tree 24 min, routing stage 3 h 12 min, the ECO's six sessions 1 h 40 min
(skew 29 min, shift 3, slow 12, fast 13, electrical 40, typical 3), balance 16 min; the
closing session began 5 h 32 min after the start. Extraction at ss took about 1 to 3 min
a session and each ECO session's detailed routing 9 to 25 min at 14 threads, and the
routing stage's first pass ran beside CI.

What this run leaves
====================

- Setup at ss after the electrical session (-5.22 ns here, -3.01 ns in full-30): the
  detours of its incremental global route are the cause, and a repair after them is not
  enough while such a repair can stop on RSZ-0074. Routing fewer nets again in the
  electrical session, or holding its new routes to their estimate, would attack the
  cause; neither was tried.
- Markers: the electrical session's routing left 34, the balance stage's 41, the closing
  session's 24, and no ECO session fails on them; only the reroute stage, last, counts
  them, and only when some net's guides cross a macro.
- DRT-1231: the skew and final sessions each lost a routing attempt to a reset pin
  without an access point, and the attempt after the stop began at 3,138 and 5,832
  markers, since the named nets lost their wires (about 20 and 35 min).
- Time: from an empty folder this machine reached the closing session after 5 h 32 min,
  so a build to sign-off does not fit a session here. The routing stage's two antenna
  rounds (about 38 min each) are the largest single step that the ECO's own rounds could
  take over; not tried.
