=======
full-24
=======

Run full-24 is one uninterrupted build from a clean clone of 604224a with an empty build
folder: ``make cts THREADS=8``, then ``make signoff THREADS=12 RECORD=1`` in the same
folder, with the release run and the alignment with layout delays started beside
sign-off once the views stood. It is the first routed run with three changes since
full-23: the tight H-tree boxes of 124fe57 (design review, M4), the descriptor SRAMs
200 um above the north bank row instead of 130 (M1, runs/place-descriptor-gap.rst), and
the wire model refitted to full-23's layout (runs/wire-model-fit.rst). The run took
2 h 51 min to its views and 3 h 36 min to the end of sign-off: the tree stage was done
at 11 min, routing at 1 h 34 min and the ECO at 2 h 35 min.

Placement, tree and routing
===========================

The descriptors stand at y = 1,707.80 um. The tree has 607 inverters, up to 12 from the
root to a gate, with 74 leaf regions. At the tree stage (flow's wire model, ss) its
insertion was 5.50 / 5.33 / 5.43 ns (clk_mem / clk_line / clk_ing) with skew 0.50 /
0.31 / 0.39 ns, and clk_ing_o 6.20 ns after the port delay. The routing stage's global
route had no overflow (10,066,934 um). After its repairs it read -0.15 ns of setup (TNS
-0.35 ns) and +0.42 ns of hold at ss. Detailed routing ended without a marker, and the
antenna rounds left 21 nets over the ratio for the ECO.

ECO
===

Each session extracts the routed layout at its corner, repairs, and routes the changes.

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair (ns, its own extraction)
     - After repair (its own estimate)
     - Cells
     - Routing
   * - shift: hold at ss, mode shift
     - hold +0.44
     - nothing to repair
     - none
     - none
   * - slow: slew, setup (0.05 ns margin) and hold at ss
     - setup +0.50, hold +0.42
     - setup +0.53
     - 23 buffers, 73 resized; 272 nets rerouted
     - 7 passes
   * - fast: hold at ff, then antenna rounds
     - hold +0.06
     - nothing to repair
     - none
     - none, so no antenna round
   * - electrical: slew and capacitance at ss (30% margins), then antenna rounds
     - setup -1.20; 1,685 slew misses within the margins on the placement estimate
     - setup +0.49
     - 196 buffers, 1,613 resized; 4,704 nets rerouted; 319 and 57 diodes
     - one stop on a reset pin without access point, two sessions, 27 passes
   * - typical: hold at tt, then its slew repair
     - hold +0.15
     - nothing to repair
     - none
     - none
   * - final: hold at ff again, then its slew repair
     - hold +0.06
     - nothing to repair
     - none
     - none

The slow session's repair_design gave a net of the gate-control walk a clkbuf_1
(load_slew7848). On the SPEF the session sees no wire for a net it creates, and after
routing the net had 257 fF, 4.7 ns of slew and 3.8 ns of delay, so the electrical session
began at -1.20 ns (u_gate_control/walk[77]). Its own repair sized that buffer up and
split the net, and the views' extraction reads +0.61 ns at ss. The typical and final
sessions found nothing to repair and ended before their antenna rounds, which left the
two nets that sign-off's antenna check names (below). e11a121 makes such a session run
its rounds.

Clock tree on the routed layout
===============================

``scripts/run_clock_skew.sh`` on the final layout with the views' SPEF, times from the
clk_line pin, ss / ff (full-23 in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (ns)
     - ff (ns)
     - Limit (ns)
   * - insertion clk_line / clk_mem / clk_ing
     - 5.64 / 5.75 / 5.70 (6.65 / 7.19 / 6.59)
     - 2.12 / 2.15 / 2.15 (2.61 / 2.78 / 2.54)
     - 3.5 / 4.0 / 4.0
   * - insertion at clk_ing_o
     - 6.50 (6.96)
     - 2.45 (2.64)
     - 4.0
   * - skew within clk_line / clk_mem / clk_ing
     - 0.31 / 0.59 / 0.39 (0.34 / 1.40 / 0.68)
     - 0.14 / 0.22 / 0.17 (0.14 / 0.65 / 0.36)
     - 0.6
   * - clk_line to clk_mem, clk_mem to clk_line, clk_line to clk_ing
     - 0.35 / 0.28 / 0.28 (0.54 / 0.25 / 0.28)
     - 0.14 / 0.13 / 0.14 (0.29 / 0.10 / 0.12)
     - 0.6
   * - clk_ing to clk_mem
     - 0.32 (0.81)
     - 0.14 (0.40)
     - 0.6
   * - clk_ing_o to the west input registers
     - 1.19 (1.00)
     - 0.47 (0.38)
     - placed late by design

Every skew figure now lies within 0.6 ns at both corners. The SRAM clock pins lie
between 5.16 and 5.64 ns at ss (full-23: 5.79 to 7.19 ns). The check still fails on
insertion at ss, about 2.1 ns over at clk_line and 1.7 ns over in the divided domains.
Read on the tree stage's path to the farthest ingress register, the insertion is 0.69 ns
in the root select, 3.1 ns in ten trunk inverters, 0.53 ns in a balance delay cell and
0.73 ns in the region inverter, the gate and the leaf. ``scripts/run_clock_slew.sh``:
the worst clock-tree pin is clock_trunk_367/A with 0.708 ns at ss and 0.304 ns at ff in
both modes.

SRAM inputs and clock reach
===========================

``scripts/sram_slew.tcl`` fails on 4 of 586 SRAM inputs at ss (full-23: 5), the worst
0.755 ns at bank 4's addr0[8]; the others are bank 4's addr0[5] and addr0[7] and the low
descriptor's addr0[5]. ``scripts/clock_reach.tcl`` (not in this run's own checks, run on
its final layout from 65fc572) fails: 320 clock pins lie more than 3.4 mm from clk_line,
the farthest 3,721 um (runs/place-clock-reach.rst).

Alignment with layout delays
============================

``scripts/run_alignment_sdf.sh build/final/muriqui_hfb.odb CORNER
build/views/muriqui_hfb_CORNER.spef`` passes at both corners (10,062 of 93,210 cells
annotated). After every block reset, domain reset and scan exit, clk_mem and clk_ing
rose on the same clk_line edge, without runt pulses:

::

   clock       phases  high min  high max   low min   low max  errors
   clk_mem       2432     6.614     6.614    18.986    18.986       0
   clk_ing       1536     6.608     6.608    44.592    44.592       0
   clk_ing_o     1548     6.538     6.538    44.662    44.662       0
   2586 dividing gates, largest spread 0.371 ns over 909 clk_line edges and 0.503 ns over 189 scan_clk edges
   ALIGNMENT SDF PASS: divided clocks aligned within 0.6 ns at every dividing gate, without runt pulses, at ss_100C_1v60
   2586 dividing gates, largest spread 0.143 ns over 907 clk_line edges and 0.212 ns over 189 scan_clk edges
   ALIGNMENT SDF PASS: divided clocks aligned within 0.6 ns at every dividing gate, without runt pulses, at ff_n40C_1v95

Views
=====

The run's own views (604224a's generator, the same as 4405918's) pass ``make
check_views`` with 33 of 33 items, and its eleven bad cases fail as they must. They differ
from the committed views of full-23 by more than sign-off's 1%, so rebuilt failed on the
three Liberty views. They are the committed views from the commit that records this run.

Sign-off
========

``make signoff THREADS=12 RECORD=1`` on the build, with the pending list and the views of
604224a (the run's report, shortened):

::

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/muriqui_hfb_ss_100C_1v60.lib: 1241 entries differ from build/views/muriqui_hfb_ss_100C_1v60.lib: muriqui_hfb/clk_ing_o/capacitance (0.0029 against 0.0026), ...
   FAIL  antenna      0 of 1 items passed, 479 s
           fail nets: 2 nets break an antenna rule: _034810_ on met3 at _094962_/A2 (ratio 795.47, at most 400.00), net6796 on met3 at u_gate_control/g_admin_entry[23].u_interval_gate/u_cell_15/GATE (ratio 1294.09, at most 400.00)
   OPEN  electrical   7 of 19 items passed, 1365 s
           fail slew/func/ss_100C_1v60: 168 pins over; worst u_release_scheduler/head_valid[20]$_DFFE_PN0P_/SCE 5.451 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst _094009_/X 482.9 fF (at most 353.4), _065299_/Y 228.8 fF (at most 209.7)
           fail slew/func/tt_025C_1v80: 32 pins over
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_buffer_manager/u_bank2/u_macro/dout1[0] 32.27 fF (at most 27.56)
           fail slew/func/ff_n40C_1v95: 29 pins over
   PASS  slack        42 of 42 items passed, 1367 s
   PASS  lvs          11 of 11 items passed, 1472 s
   PASS  ir           2 of 2 items passed, 1691 s
   PASS  clocks       13 of 13 items passed, 1701 s
   PASS  routing      6 of 6 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 2703 s
   figures: ... cell_area_um2=1.0806e+06 wire_length_um=8.1835e+06 power_mw=98.489 period_ns=12.8 setup_slack_ns=0.60799 hold_slack_ns=0.018724 ...
   SIGNOFF FAIL muriqui_hfb (not signed off): 27 passed; failed: antenna, rebuilt; open: electrical; not applicable: frozen, levels, faults, record

Setup and hold pass at every corner in both modes. The slew misses lie mostly on leaf
nets of placement's reset and scan-enable trees whose loads straddle a bank row (design
review, N4): the worst, scan_enable_tree_net_1108, is a buf_12 at the north row's lower
edge with 39 loads on both sides of it and 2,707 um of wire. The 162 input pins over
1.5 ns at ss lie in the north-west (about 60), at the central channel's top edge under
the north row (about 60) and in the south-west (about 30). The project's own checks
passed alignment, four-state, scan shift, clock-tree slew, shift capture, floorplan and
views, and failed clock skew (on its insertion figures at ss) and SRAM slew (7 passed, 2
failed).

With the pending list and the views of 0967679, ``signoff run --only
rebuilt,antenna,electrical -j 4`` on full-24's build passed rebuilt (4 of 4 items), and
antenna and electrical stood open on their pending rows (SIGNOFF PARTIAL). Every check
that failed in the run is then on the pending list. A whole sign-off run with that list
and those views was not made.

Antenna fix on full-24's database
=================================

Trial s10-eco-antenna ran e11a121's final session (``flow/eco.sh final``) on full-24's
eco_typical.odb in a build folder of its own at 4 threads. It found nothing to repair
(hold +0.06 ns at ff), and since two nets broke the antenna rule it ran its rounds:
detailed routing on the unchanged design ended with no marker, check_antennas found the
2 nets, one round put in 21 diodes, and routing and check_antennas then read no marker
and no net over the ratio. After flow/finish.tcl on that database, ``signoff run --only
antenna`` passed (1 of 1 items). The trial's timing was not read beyond the session's own
figures, and no other check was run on it.

Release run
===========

``signoff run signoff/muriqui_hfb.toml --release -j 4`` on the build, started beside
sign-off with 604224a's pending list and full-23's committed views, took 1 h 12 min:

::

   SIGNOFF FAIL muriqui_hfb (not signed off): 28 passed; failed: antenna, electrical, rebuilt; not applicable: frozen, levels, faults

drc, lvs, routing, slack, clocks, ir and record passed. Electrical fails there because
the release bars allow nothing open, and antenna and rebuilt fail as in the sign-off
run. It was not repeated with 0967679's pending list and views.
