=======
full-23
=======

Run full-23 is one uninterrupted build from a clean clone of 26925fc with an empty build
folder: ``make cts THREADS=8``, then ``make signoff THREADS=12 RECORD=1`` in the same
folder, with the release run started beside sign-off once the views stood. Synthesis,
placement, the tree and the routing stage came out as full-22's (placed database md5
cff1e2bc, the same tree figures, the same 10,168,309 um of global route and the same
marker counts in every routing pass). The changes from full-22 are in the ECO alone:
a setup margin of 0.05 ns in the slow session, slew and capacitance margins of 30% in
the slew session (now called electrical), and two new sessions after it that repair hold
at tt and again at ff (design review, M2). The Liberty port figures (4405918) and the
tight H-tree boxes (124fe57) came after 26925fc and are not in this run.

Placement, tree and routing
===========================

As full-22 (runs, full-22): 639 trunk inverters, up to 16 from the root, tree insertion
6.23 / 6.19 / 6.18 ns at ss (clk_mem / clk_line / clk_ing) with the flow's wire model,
no overflow at global route, two antenna rounds in the routing stage, and 30 nets left
over the antenna ratio for the ECO. The routing stage took 1 h 33 min at 12 threads
(1 h 14 min in full-22, which had the machine to itself).

ECO
===

Each session extracts the routed layout at its corner, repairs, and routes the changes.
Every session's detailed routing ended without a marker.

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair (ns, its own extraction)
     - After repair (its own estimate)
     - Cells
     - Routing
   * - shift: hold at ss, mode shift
     - hold -0.22 (16 endpoints)
     - hold +0.06
     - 2 hold buffers
     - a stop on two reset pins without access point (DRT-1231), their nets' wires
       removed, then 4 passes
   * - slow: slew, setup (0.05 ns margin) and hold at ss
     - setup -0.06, hold -0.02
     - setup +0.08, hold +0.05
     - 42 buffers, 134 resized, 3 hold buffers; 496 nets rerouted
     - 7 passes
   * - fast: hold at ff, then antenna rounds
     - hold -0.11 (91 endpoints)
     - hold +0.05
     - 87 hold buffers; 159, 36 and 6 diodes
     - antenna rounds on 95, 23 and 6 nets
   * - electrical: slew and capacitance at ss (30% margins), then antenna rounds
     - setup +0.01; 1,558 slew misses within the margins on the placement estimate
     - setup +0.04
     - 170 buffers, 1,497 resized; 4,403 nets rerouted; 202 and 34 diodes
     - two stops on reset pins without access point, three sessions; antenna rounds
       on 92 and 16 nets
   * - typical: hold at tt, then its slew repair
     - hold -0.01 (9 endpoints)
     - hold +0.05 (placement estimate +0.18)
     - 9 hold buffers; no slew or capacitance miss; 14 and 7 diodes
     - antenna rounds on 8 and 4 nets
   * - final: hold at ff again, then its slew repair
     - hold +0.02 (15 endpoints within the margin)
     - hold +0.05 (placement estimate +0.09)
     - 14 hold buffers; no slew or capacitance miss
     - 4 passes, no net over the antenna ratio

The ECO took 1 h 53 min at 12 threads (full-22: about 1 h 10 min with four sessions).

Clock tree on the routed layout
===============================

``scripts/run_clock_skew.sh`` on the final layout with the views' SPEF (the sign-off
extraction rules), times from the clk_line pin, ss / ff (full-22 in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (ns)
     - ff (ns)
     - Limit (ns)
   * - insertion clk_line / clk_mem / clk_ing
     - 6.65 / 7.19 / 6.59 (6.60 / 7.14 / 6.52)
     - 2.61 / 2.78 / 2.54 (2.59 / 2.76 / 2.51)
     - 3.5 / 4.0 / 4.0
   * - insertion at clk_ing_o
     - 6.96 (6.94)
     - 2.64 (2.64)
     - 4.0
   * - skew within clk_line / clk_mem / clk_ing
     - 0.34 / 1.40 / 0.68 (0.34 / 1.37 / 0.64)
     - 0.14 / 0.65 / 0.36 (0.15 / 0.64 / 0.34)
     - 0.6
   * - clk_line to clk_mem, clk_mem to clk_line, clk_line to clk_ing
     - 0.54 / 0.25 / 0.28 (0.52 / 0.25 / 0.28)
     - 0.29 / 0.10 / 0.12 (0.28 / 0.10 / 0.12)
     - 0.6
   * - clk_ing to clk_mem
     - 0.81 (0.80)
     - 0.40 (0.39)
     - 0.6
   * - clk_ing_o to the west input registers
     - 1.00 (1.00)
     - 0.38 (0.38)
     - placed 0.8 ns late by design

The tree is full-22's, so the figures move only with the ECO's cells: bank 6's clk0 is
again the latest SRAM pin (7.19 ns at ss), since its branch runs through twelve
inverters past its tap (design review, M4; the fix is in runs, cts-tight-boxes).
``scripts/run_clock_slew.sh``: the worst clock-tree pin is clock_trunk_555/A with 0.679
ns at ss and 0.324 ns at ff in both modes, within 1.5 ns.

SRAM inputs
===========

``scripts/sram_slew.tcl`` fails: 5 of 586 SRAM inputs over 0.5 ns at ss (full-22: none),
the worst 1.240 ns at bank 6's addr1[5]. The slew session gave that net a new driver
(load_slew8950, a buf_16 in the gap between banks 6 and 7), and its reroute ran 1,391 um
(331 um in full-22). The other four are bank 4's and bank 6's address pins, whose new
drivers stand in the strip above the middle row.

Alignment with layout delays
============================

``scripts/run_alignment_sdf.sh build/final/muriqui_hfb.odb CORNER
build/views/muriqui_hfb_CORNER.spef`` at ss and ff (10,604 of 94,134 cells annotated).
After every block reset, domain reset and scan exit, clk_mem and clk_ing rose on the
same clk_line edge at both corners. Both runs fail, as in full-22: at ff the dividing
gates of one scan_clk edge rose 0.655 ns apart in shift (0.411 ns over clk_line edges),
and at ss the gates rise up to 6.011 ns after clk_line, past the bench's 6.0 ns window.
The ff table, shortened:

::

   event                       clk_mem  clk_ing stop/net  result
   reset release                     3        3           ok
   reset at clk_ing_o+0.3            3        3        2  ok
   block reset 0  0.3                2        2        2  ok
   block reset 0 12.5                3        3        1  ok
   scan exit  6.1  3.0               4        4           ok
   scan exit 12.5 39.7               3        3           ok
   clock       phases  high min  high max   low min   low max  errors
   clk_mem       2472     6.531     6.531    19.069    19.069       0
   clk_ing       1552     6.499     6.499    44.701    44.701       0
   clk_ing_o     1558     6.498     6.498    44.702    44.702       0
   2520 dividing gates, largest spread 0.411 ns over 922 clk_line edges and 0.655 ns over 189 scan_clk edges
   ALIGNMENT SDF FAIL: ALIGNMENT FAIL 135 errors

Views
=====

The run built its views with 26925fc's flow/views.tcl, so its Liberty still lacks the
west and scan arcs, and its own views check passed 24 of 33 items. Those views also
differ from the committed ones of full-22 by more than sign-off's 1%, at eg_ready's
checks among others, so the rebuilt check failed on the three Liberty views (the LEF is
equal). On the same final layout, the views of 4405918 (``flow/views.tcl`` with
``flow/view_ports.tcl`` and ``flow/lib_ports.py``, in a build folder of their own) pass
``make check_views`` with 33 of 33 items and its bad cases; they are the committed views
since the commit that records this run.

Sign-off
========

``make signoff THREADS=12 RECORD=1`` on the build, with the pending list and the views of
26925fc (the run's report, shortened):

::

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/muriqui_hfb_ss_100C_1v60.lib: 185 entries differ from build/views/muriqui_hfb_ss_100C_1v60.lib: muriqui_hfb/eg_ready/timing/rise_constraint/values (3.69517 against 3.75210), ...
   PASS  antenna      1 of 1 items passed, 516 s
   OPEN  electrical   7 of 19 items passed, 1264 s
           fail slew/func/ss_100C_1v60: 213 pins over; worst _108009_/A1 9.16 ns (at most 1.5), load_slew2210/A 9.16 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 19 pins over; worst _107289_/X 908.5 fF (at most 181.3), wire8953/X 645.9 fF (at most 495.3)
           fail slew/func/tt_025C_1v80: 39 pins over; worst ANTENNA_5357/DIODE 6.053 ns (at most 1.5), u_ingress/port_data[118]$_DFF_P_/D 6.053 ns
           fail slew/func/ff_n40C_1v95: 38 pins over; worst u_ingress/port_data[118]$_DFF_P_/D 4.269 ns (at most 1.5)
   FAIL  slack        42 of 43 items passed, 1265 s
           fail pending/*: nothing fails under the pending row muriqui_hfb:slack: remove the row
   PASS  ir           2 of 2 items passed, 1599 s
   PASS  clocks       13 of 13 items passed, 1608 s
   PASS  lvs          11 of 11 items passed, 1611 s
   PASS  routing      6 of 6 items passed, 1739 s
   PASS  drc          3 of 3 items passed, 2682 s
   figures: ... cell_area_um2=1.0852e+06 wire_length_um=8.3016e+06 power_mw=102.72 period_ns=12.8 setup_slack_ns=0.013825 hold_slack_ns=0.050704 ...
   SIGNOFF FAIL muriqui_hfb (not signed off): 27 passed; failed: slack, rebuilt; open: electrical; not applicable: frozen, levels, faults, record

Setup and hold pass at every corner in both modes; slack failed only on its pending
row, which still named full-22's misses. The worst slew and capacitance miss is a net of
six pins within 120 um in the strip between bank 7 and the keep-out (_107289_ driving
load_slew2210 and four gates): the slew session gave it a buffer, and its reroute ran
about 4 mm round the full strip. The six ingress data nets of full-22 keep their 7 mm
routes (design review, M1). The project's own checks: alignment, four-state, scan shift,
clock-tree slew, shift capture and floorplan pass; clock skew, SRAM slew and views fail
(6 passed, 3 failed).

With the pending list and the views of b7fe46e (the views of 4405918's generator on this
layout), ``signoff run signoff/muriqui_hfb.toml --only slack,electrical,rebuilt --out
build/signoff_pending`` on the same final layout:

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   OPEN  electrical   7 of 19 items passed, 553 s
   PASS  slack        42 of 42 items passed, 553 s
   SIGNOFF PARTIAL muriqui_hfb (not signed off): 2 passed; open: electrical; not run: lock, design, ...

Release run
===========

``signoff run signoff/muriqui_hfb.toml --release -j 4 --out build/signoff_release`` on
the same build, started beside ``make signoff`` once the views stood, with 26925fc's
pending list and views:

::

   FAIL  rebuilt      1 of 4 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 1426 s
   PASS  lvs          11 of 11 items passed, 1917 s
   PASS  routing      6 of 6 items passed, 2785 s
   FAIL  electrical   7 of 19 items passed, 2934 s
   FAIL  slack        42 of 43 items passed, 2935 s
   PASS  ir           2 of 2 items passed, 2977 s
   PASS  clocks       13 of 13 items passed, 3220 s
   PASS  drc          3 of 3 items passed, 3351 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL muriqui_hfb (not signed off): 28 passed; failed: slack, electrical, rebuilt; not applicable: frozen, levels, faults

electrical fails, since the release bars allow nothing open; slack fails on its stale
pending row and rebuilt on the run's own views, as in the run above. The release run was
not repeated with b7fe46e's pending list and views.
