=======
full-28
=======

Run full-28 lays out the RTL of b6a4288, in which five defects seen at the ports are
mended (review N1, N3 and N13 to N15), with the flow of 6303964, whose new retouch stage
runs the electrical session and the reroute once more after the reroute stage. It is one
build from a clean clone with an empty build folder on a new machine (15 cores, AMD EPYC,
47 GiB): ``make cts THREADS=8``, then ``make signoff THREADS=12 RECORD=1`` in the same
folder, as for full-25 and full-27. The clone was made at b6a4288 and brought to 6303964
while the tree stage ran, before ``make signoff`` started. The two commits differ only in
the Makefile's stages after the reroute and in documents, so every stage ran on
6303964's inputs.

Synthesis, placement and tree
=============================

Synthesis gave 78,824 cells. The tree stage's repair found setup at -0.23 ns on
overrun_count of egress, whose increment is now the two-bit pending count, and ended at
+0.004 ns with 75 buffers; no hold miss. The tree stage was done 11 min after the start
(full-27: 16 min on the earlier machine).

Routing stage
=============

Global routing had no overflow (9,920,067 um; full-27: 10,029,584 um). After the stage's
repairs setup read -0.52 ns (TNS -1.30 ns) and hold +0.36 ns on the placement estimate
(full-27: -0.10 ns and +0.37 ns). Detailed routing ended without a marker, and the antenna
rounds went from 429 to 86 to 27 nets over the ratio, left to the ECO (full-27: 493, 96,
38). The stage ended 1 h 51 min after the start (full-27: 2 h 38 min).

ECO
===

.. list-table::
   :header-rows: 1

   * - Session
     - What its log shows
   * - shift, hold at ss
     - nothing to repair; setup +8.30 ns, hold +0.37 ns in mode shift
   * - slow, setup and hold at ss
     - nothing to repair; setup +0.36 ns and hold +0.37 ns on the extracted wires, so
       the routing stage's -0.52 ns was the estimate's
   * - fast, hold at ff and antenna rounds
     - no hold miss, hold +0.05 ns at ff; nets over the antenna ratio, so its antenna
       rounds and routing follow. The first routing attempt stopped with DRT-1231 at
       the reset pin of ingress's g_budget[9].budget[2] (sdfrtp, ing_reset_tree_net_668,
       a net the session had not edited); the second routed, and three antenna rounds
       found 27, 19 and 11 nets. 51 min for the three sessions (full-27: 1 h 23 min).
   * - electrical, slew and capacitance at ss
     - began at setup +0.36 ns and hold +0.37 ns at ss; repair_design found 1,696 slew
       and 110 capacitance misses on the estimate, resized 1,623 cells and put in 177
       buffers; the nets over the limits on the session's extracted wires were repaired
       on the scaled estimate in six more rounds (29 buffers); setup +0.26 ns, hold
       +0.42 ns after it. 4,852 nets rerouted, with GRT-0115 (congestion). One routing
       attempt, to no marker; the antenna rounds found 73 and 11 nets. It ended 41 min
       after the fast session.
   * - typical, hold at tt and slew at tt
     - setup +3.16 ns, hold +0.12 ns at tt; repairs on the scaled estimate in six
       rounds (65 buffers, 27 cells resized); 103 nets rerouted. The first routing
       attempt stopped with DRT-1231 at a reset pin of the scheduler's
       g_stream[27].stored_release[6]; the second went 1,080 markers to none, and the
       antenna rounds found 16 and 3 nets. No marker at the end (full-27: 86, review N11).
   * - final, hold at ff and slew at ff
     - setup +4.24 ns, hold +0.03 ns at ff at the start, +0.10 ns after it; 7 buffers;
       10 nets rerouted, 30 markers to none, no net over the antenna ratio. The ECO ended
       at 23:36, 4 h 15 min after the start.

After the ECO
=============

The touch-up stage (electrical session at ss) began at setup +0.37 ns and hold +0.36 ns,
repaired, rerouted 36 nets to no marker with no antenna miss, and ended at +0.26 ns and
+0.42 ns. The reroute stage found no net with guides over a macro, so it had nothing to
do, and in the retouch stage the electrical session found nothing to repair and the
reroute nothing to reroute. Finish and views followed; the views were written at 00:12.

Sign-off
========

``make signoff`` went on in the same command: SIGNOFF FAIL with 27 checks passed, ended at
00:54, 5 h 33 min after the start (full-27: over two sessions). Sign-off's lines:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
           fail views/muriqui_hfb_ss_100C_1v60.lib: 1218 entries differ from build/views/...
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst wire8486/A 2.103 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst wire8486/A 2.103 ns (at most 1.5)
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL muriqui_hfb (not signed off): 27 passed; failed: rebuilt; open: electrical; not applicable: lock, frozen, levels, faults, record

Every other check passed (design, size, structure, bench, coverage, placement, antenna,
equiv, gatesim, mutants, rtl, power, crossings, grid, parasitics, corners, ir, clocks,
constrained, exceptions, sdc, macros, routing, goals). Figures: setup +0.366 ns, hold
+0.063 ns, power 98.094 mW, wire 8,033,000 um, 78,814 cells (runs/signoff.csv).

rebuilt failed because the committed views were full-27's, of 83e10ad's RTL; full-28's
views are committed since a989149, and sign-off was not run again on them. Electrical
stands open on one pin at ss, wire8486/A with 2.103 ns, on the pending row. The retouch
stage's electrical session extracted at ss and found nothing over the limits, so its
search and sign-off's extraction disagree on that net; the cause was not traced.

The project's own checks: 9 of 11 passed. bounds passes now (realign_hold included).
clock_skew fails at ss on insertion (5.12 / 5.34 / 5.19 ns and clk_ing_o 5.85 ns;
full-27: 5.49 / 5.65 / 5.57 and 6.34) and now on clk_mem's skew, 0.71 ns against 0.6
(full-27: 0.600); it passes at ff. clock_reach fails with 239 pins over 3.4 mm, the
farthest 3,737 um (full-27: 320). clock_slew passes (worst 0.549 ns at ss), sram_slew
passes (586 pins, worst 0.452 ns), and alignment, xcheck, scan_shift, shift_capture,
floorplan and views pass.

How long the stages took
========================

Synthesis to the tree 11 min, routing stage 1 h 40 min, ECO 2 h 24 min (shift, slow and
fast 51 min, electrical 41 min, typical 34 min, final 18 min), touch-up, reroute, retouch
and finish 19 min, views 17 min, sign-off 42 min: 5 h 33 min from an empty folder, on
this machine a whole build and sign-off fit one session.

