=======
full-27
=======

Run full-27 is one build from a clean clone of d7c464d with an empty build folder on a
new machine (15 cores, 47 GiB): ``make cts THREADS=8``, then ``make signoff THREADS=12
RECORD=1`` in the same folder, as for full-25. It is the first whole run with the ECO of
7beebd5 (the typical and final sessions search against the slow limit scaled to their
corner, with driver upsizing; review N8) and d7c464d (eight routing attempts, N10); its
routing stage is full-25's (the trunk rule is out again since 13e292a). CI ran beside
its routing stage at 3 threads (53 min, 6 passed).

Its sign-off at 3962820 ended **SIGNOFF OPEN**: 28 checks passed and only electrical,
on its pending row, stayed open (3 slew pins at ss on one net); the project's own checks
failed on clock insertion at ss, clock reach and realign_hold. Figures: power 98.567 mW,
wire 8,129,800 um, setup +0.190 ns, hold +0.056 ns (runs/signoff.csv).

Session 13 ended six hours after the start, when the ECO had finished its fourth session
(electrical, 5 h 28 min after the start) and begun its fifth (typical). The machine and
the build folder stayed, and session 14 went on from the electrical session's database
with the Makefile's own commands at 12 threads, on clones of later commits that change
records and the stages after the ECO only: the typical and final sessions (84aeac5's
flow, the ECO of d7c464d), then the new touch-up and reroute stages, finish and views
(2a8fb82 and 88ec7d3), then sign-off (see below). A stage is redone when its inputs'
content changes, so the stages up to the final ECO session are d7c464d's as first built.

Placement, tree and routing
===========================

The stages up to the routing stage gave full-25's figures exactly: at the tree stage
(flow's wire model, ss) insertion 5.50 / 5.30 / 5.43 ns (clk_mem / clk_line / clk_ing),
skew 0.48 / 0.17 / 0.39 ns and clk_ing_o 6.21 ns after the port delay; at ff 2.03 /
1.95 / 2.00 ns. Global routing had no overflow (10,029,584 um); after the stage's
repairs setup read -0.10 ns (TNS -0.12 ns) and hold +0.37 ns at ss. Detailed routing
ended without a marker, and the antenna rounds went from 493 to 96 to 38 nets over the
ratio, left to the ECO.

The tree stage was done 16 min after the start (full-25: 10 min) and routing at
2 h 38 min (full-25: 1 h 29 min); CI's placement and bench ran beside the routing stage
at 3 threads, so that the machine had 15 threads busy on 15 cores.

ECO, as far as it ran
=====================

.. list-table::
   :header-rows: 1

   * - Session
     - What its log shows
   * - shift, hold at ss
     - nothing to repair; setup +8.56 ns, hold +0.44 ns in mode shift
   * - slow, setup and hold at ss
     - nothing to repair; setup +0.28 ns, hold +0.43 ns
   * - fast, hold at ff and antenna rounds
     - hold +0.04 ns, 2 hold buffers (queue_head scan inputs of the buffer manager);
       the first routing attempt stopped with DRT-1231 at the reset pins of
       g_admin_entry[1].stored_interval[16] and oper_interval[384] in gate control
       (sdfrtp_1, on the mem-domain reset tree), nets that the session had not edited;
       the second attempt routed without a marker in 14 min, and the antenna rounds
       found 38 and then 13 nets (120 and 37 diodes)
   * - electrical, slew and capacitance at ss
     - began at setup +0.19 ns and hold +0.44 ns at ss (full-25: +0.19 ns); repair_design
       found 1,766 slew and 113 capacitance misses on the estimate, resized 1,690 cells
       and put in 183 buffers; 97 nets read over the limits on the session's extracted
       wires and were repaired on the scaled estimate; 57 drivers were upsized (among
       them clkbuf_2 to clkbuf_8 and inv_4 to inv_16); 4,997 nets rerouted. The first
       routing attempt stopped with DRT-1231 at oper_interval[203]'s reset pin; the
       second routed without a marker in 46 min, and the first antenna round found 60
       nets (261 diodes)
   * - typical, hold at tt and slew at tt (session 14)
     - setup +3.23 ns, hold +0.14 ns at tt, no hold miss; the estimate's repair found
       nothing; 86 nets over 0.75 ns on the session's extracted wires at tt, repaired on
       the estimate scaled 1.5 to 5 (124 buffers, 35 cells resized), 10 drivers upsized
       and 19 without a stronger cell (buf_16, clkbuf_16, sdfxtp_4 and others); 163 nets
       rerouted, with GRT-0115 (congestion). The first routing attempt stopped with
       DRT-1231 at the reset pins of g_admin_entry[1].stored_interval[16] (as in the fast
       session) and g_counter[6].count[5]; the second went 5,378, 1,049, 853, 146, 80
       markers and then held at 27 to 29 for its last 19 iterations; the two antenna
       rounds (21 and 1 nets, 66 and 9 diodes) ended at 86 markers, all on net8033 and
       net2679, whose guides cross banks 5 and 4 (review N11). 56 min.
   * - final, hold at ff and slew at ff (session 14)
     - setup +4.24 ns, hold +0.05 ns at ff; 1 hold buffer; 8 nets over 0.6 ns on the
       extracted wires at ff, repaired on the scaled estimate with ten buf_1 (wire8165 to
       wire8174), no driver upsized; 9 nets rerouted, one routing attempt, one antenna
       round (4 nets, 16 diodes); it ended at 68 markers on the same two nets. 31 min.

The electrical session ended 5 h 28 min after the start, after two antenna rounds (60
and 13 nets, 261 and 32 diodes). On its database, extracted at ss with the maximum rules
as the ECO extracts, with func's constraints and the case analysis on test_mode and
scan_en lifted (own probe, not committed), 73 slew and 8 capacitance lines were over the
limits, SRAM input pins apart; the worst slew 2.80 ns at wire8011/A, the worst
capacitance _065299_/Y with 0.35 pF for 0.21; setup +0.18 ns and hold +0.43 ns at ss.
Full-25 was not measured at this point (after its typical session: 69 and 6).

After the ECO (session 14)
==========================

Sign-off's electrical, antenna, routing and slack checks (``signoff run --only
electrical,antenna,drc,routing,slack -j 12 --out`` to a scratch folder; drc had not
reported when it was stopped) on the layout that the reroute stage made from the final
session's database (0664990's stages, finish and views): antenna and routing passed;
electrical stood open with 25 slew and 5 capacitance pins over at ss, 9 and 3 at tt, 9 and 3
at ff, the worst 9.343 ns at _116151_/A and 505.3 fF at wire8166/X (limit 81.49 fF);
slack failed on recovery at ss, -3.042 ns from u_clock_reset/mem_up to the reset pins of
the memory domain, 1,133 of 9,417 endpoints. The ten buf_1 of the final session drove
nets that routed through the gap between banks 4 and 5: wire8166 from x 972.9 um,
y 1,300.2 um to loads north of bank 4 with 505 fF, and wire8173 and wire8172 in the memory
domain's reset tree ahead of mem_reset_tree_312 (review N12). The final session searched
and repaired at ff, where a buf_1 meets 0.6 ns on the scaled estimate.

The touch-up stage (2a8fb82) ran the electrical session again at ss on the final
session's database: setup -2.99 ns at the start (the recovery paths), the estimate's
repair found 15 slew misses (15 cells resized, 2 buffers), 6 nets stood over the limits
on the extracted wires at ss (the final session's nets, 92 to 500 fF) and 4 drivers were
upsized (wire8173 buf_6 to buf_16, three clkbuf_2 to clkbuf_8); setup +0.33 ns and hold
+0.44 ns after it. 47 nets rerouted, one routing attempt of 7 min that went from 556 to
11 markers, all on net8033 against bank 5, and no antenna round was needed. 22 min.

The reroute stage then found the same four nets with guides over a macro (net2679,
net8032, net8033, net8110). On the touch-up database their global route ended one track
over on met2 in one routing cell, which stopped the stage with GRT-0116 at 2a8fb82;
88ec7d3 lets that route allow congestion, with the guide check and the marker count
left to decide. At 88ec7d3 the stage routed them with no overflow check and
detailed routing went 201, 9, 11 and 0 markers; no net broke the antenna rule. Finish
and views followed (views committed at 3962820).

Sign-off (session 14)
=====================

``make signoff THREADS=12 RECORD=1`` on a clone of 3962820 (full-27's views committed,
84aeac5's pending list) in the same build folder; it redid no stage. CI ran beside it at
3 threads. Sign-off's lines (lock is N/A in a clone outside the project's folder):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst u_ingress/frame_release[38]$_DFF_P_/D 1.972 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst u_ingress/frame_release[38]$_DFF_P_/D 1.972 ns (at most 1.5)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN muriqui_hfb (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, levels, faults, record

Electrical went from full-25's 69 slew and 6 capacitance misses at ss and 2 at tt to 3
slew pins at ss, all on net8033 (frame_release[38]/D and its diode), which the reroute
stage routed round bank 5 after the touch-up's repair; tt and ff have none. Setup, hold,
recovery and removal pass at every corner in both modes.

The project's own checks beside it (make own_checks): 8 passed, 3 failed. alignment,
xcheck, scan_shift, clock_slew (worst 0.666 ns at ss at clock_trunk_365/A), sram_slew
(586 pins, worst 0.449 ns at bank 5's addr1[1]), shift_capture, floorplan and views
passed; clock_skew failed at ss on insertion only (5.49 / 5.65 / 5.57 ns, clk_ing_o
6.342 ns; skew 0.25 / 0.600 / 0.38 ns, clk_line to clk_mem 0.35 ns) and passed at ff
(clk_ing_o 2.40 ns); clock_reach failed (320 pins over 3.4 mm, the farthest 3,721 um);
bounds failed on realign_hold (review N1), as in full-25.

How long the stages took
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - full-27
     - full-25
   * - synthesis to the tree stage
     - 16 min
     - 10 min
   * - routing stage
     - 2 h 22 min
     - 1 h 19 min
   * - ECO's shift, slow and fast sessions
     - 1 h 23 min
     - not recorded
   * - ECO's routing attempts (fast 2nd, electrical 2nd)
     - 14 min and 46 min
     - not recorded

In session 14 the typical session took 56 min, the final 31 min, the touch-up 22 min,
the reroute stage 15 min (88ec7d3), finish and views 26 min, and sign-off 1 h 18 min (drc the last, at 4,676 s).
From the empty folder to the end of the ECO the run took 6 h 55 min of machine time over
two sessions (session 13's 5 h 28 min to the electrical session, the rest in session 14).

Each DRT-1231 stop cost one attempt (7 and 15 min here). A whole build from an empty
folder on this machine takes more than the six hours that a session can give a run.
