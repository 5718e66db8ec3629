=======
full-30
=======

Run full-30 lays out the RTL of 5d5ca36 with the flow of 71b20c2, the build that full-29
began: a class that never closes gets its close at the walk's horizon, and the gate-pass
flag takes gate control's next class_open with a registered close_if_open (review N3 and
N16). The ECO begins with a skew session and splits long nets whose driver is already at
the top of its family. It is one build from a clean clone of 49b4185 (5d5ca36's RTL and
71b20c2's flow; the commits between change documents and a test patch) with an empty
build folder, on the machine of full-28 (15 cores, AMD EPYC, 47 GiB), started at 16:47
as ``make signoff``, stopped in its power-grid stage and started again at 16:50 as ``make views THREADS=12``, to be followed by ``make signoff THREADS=12 RECORD=1`` once
its views were committed, so that sign-off's rebuilt check would compare the run's own
views. The run was stopped in the ECO's typical session, about 6 h after its start, when
the session had to land: at its pace sign-off would have ended after the session's end.
Its build folder outlasted the session on this machine, and run full-31 took the
databases of its stages up to routing from it, whose inputs it left unchanged.

Synthesis, placement and tree
=============================

Synthesis gave 80,192 cells (full-28: 78,824; gate control's close_if_open and the
walk's horizon). Placement, the tree and global routing gave exactly full-29's figures,
which repeats the flow at 12 threads. After placement setup read -1.727 ns on clk_line
and -0.401 ns on clk_mem (gate control's walker, from upcoming_valid to the walk
registers). The tree stage estimated insertion at 5.296 / 5.232 / 5.290 ns (clk_mem /
clk_line / clk_ing) with clk_mem's skew at 0.517 ns; its repair reached -0.19 ns, but
legalizing the repair moved cells by up to 195.6 um and left -1.54 ns on time_base's
carry chain (clk_line), hold +0.10 ns. No trunk cell lay inside an obstacle, so the tree
stage's re-placement of such cells had nothing to do.

Routing stage
=============

Global routing had no overflow (10,594,170 um; full-28: 9,920,067 um). After the stage's
repairs setup read -0.59 ns (TNS -1.52 ns) and hold +0.11 ns on the placement estimate
(full-28: -0.52 ns and +0.36 ns). Detailed routing went from 101,562 markers to none, and
the antenna rounds went from 1,016 to 196 to 29 nets over the ratio, left to the ECO
(full-28: 429, 86, 27). The stage ended 2 h 14 min after the start (full-28: 1 h 51 min).

ECO
===

.. list-table::
   :header-rows: 1

   * - Session
     - What its log shows
   * - skew, clock balance at ss
     - latest sinks 6.220 / 5.760 / 6.080 ns (clk_mem / clk_line / clk_ing, late derate
       included); 1,414 leaves led their domain's latest by 0.60 ns or more and each got
       a delay cell (1,242 clkbuf_2, 170 clkdlybuf4s18_2, 2 clkdlybuf4s25_2), the
       earliest of them at 5.19 ns; none lacked a fitting cell. Setup read -0.93 ns on
       the extraction and -0.74 ns after the insertion, hold +0.27 and +0.31 ns. The first
       routing attempt stopped with DRT-1231 at the reset pin of the scheduler's
       g_stream[16].stored_release[33]; the second went 60 markers to none. 17 min.
   * - shift, hold at ss
     - nothing to repair; hold +0.25 ns in mode shift
   * - slow, setup and hold at ss
     - 4 endpoints failed setup, the worst -0.75 ns at the scheduler's pick_cell[1];
       repair swapped pins on 4 instances and reported +0.217 ns; no hold miss
   * - fast, hold at ff and antenna rounds
     - hold +0.03 ns to +0.05 ns at ff; three antenna rounds (61, 20 and 8 nets), 56 min
   * - electrical, slew and capacitance at ss
     - began at setup -0.71 ns (pick_cell[1] again, from egress's slot_req) and hold
       +0.23 ns; 1,759 slew and 97 capacitance misses on the estimate, 1,679 cells
       resized and 168 buffers, then six rounds on the scaled estimate; 78 drivers
       upsized and 21 split nets put in on top-size drivers; 5,017 nets rerouted with
       GRT-0115 (congestion); two routing attempts (DRT-1231 on gate control's
       oper_interval[607]); antenna rounds 153 and 20 nets. 55 min.
   * - typical, hold at tt and slew at tt
     - setup +3.09 ns and hold +0.09 ns at tt; 260 nets rerouted; its second routing
       attempt was at 355 markers after 20 passes when the run was stopped

What the ECO's own search did not show
======================================

The electrical session's database (eco_electrical.odb) was extracted at ss outside the
flow (flow/extract.tcl in a scratch folder) and timed with the func constraints. Setup
read -3.01 ns (TNS -8.71 ns, 9 endpoints of clk_mem), against the -0.71 ns with which the
session began:

.. code-block:: text

   u_release_scheduler/pick_length[5]/D        -3.01
   u_release_scheduler/winner_release[14]/D    -1.54
   u_release_scheduler/winner_release[18]/D    -1.26
   u_gate_control/walk[77]/D                   -0.17

     Cap     Slew    Delay   (pick_length[5])
   0.945   17.785   11.664   _107616_/Y (a21oi_2), net _045437_, two pins 203 um apart
   0.018    2.380    5.778   _107617_/Y (nor4_2)

     Cap     Slew    Delay   (winner_release[14])
   1.037    0.182    0.392   wire10032/X (buf_16)
   0.208    0.374    6.399   wire10031/X (buf_16)

Both nets were routed again by the electrical session (its nor4_1 went to nor4_2 and
moved one row; wire10032 is a buffer it put in), and their new routes take about 1 pF for
pins a few hundred um apart: a detour of several mm that the session's incremental global
route laid under congestion (GRT-0115). The same session's search on its extracted
wires found no such net, since it searched before its own routing. The touch-up and
retouch stages would have found their slew (17.8 ns at _107616_/Y) and repaired it, but
nothing repairs setup after the slow session, so the path to pick_cell[1], which the
slow session's pin swaps did not mend on the next extraction, would have reached
sign-off.

The slow session's repair reported +0.217 ns after swapping pins, and the electrical
session's extraction of the routed result read -0.71 ns on the same endpoint: the
swapped connections were timed on the estimate, not on their routes. Why the swap gained
nothing once routed was not traced.

What this run leaves
====================

- A closing session of setup and hold at ss after the retouch stage (eco.sh's slow
  session in a folder of its own, as the touch-up stage does for the electrical one),
  ahead of finish. It is written but not committed. A trial of it (``flow/eco.sh slow``
  with BUILD in a scratch folder, on the electrical session's database) repaired the
  -3.01 ns with 2 resizes and 6 clones, routed to 14 markers left, and read +0.13 ns
  at ss (walk[77] of gate control) on its own result extracted outside the flow.
- A check of each rerouted net's routed capacitance against its estimate right after the
  ECO's routing, so that a detour is repaired in the session that made it.
- Time. The ECO of this RTL took 2 h 17 min to the typical session, against 1 h 32 min
  for the same sessions in full-28 (the skew session 17 min, the fast session's antenna
  rounds 56 min, the electrical session 55 min), so a build to sign-off now takes about
  7 h on this machine.

How long the stages took
========================

Synthesis to the tree 12 min, routing stage 2 h 2 min, then the ECO from 19:02: skew
17 min, shift and slow 9 min, fast 56 min, electrical 55 min, and the typical session from
21:19 until the run was stopped.
