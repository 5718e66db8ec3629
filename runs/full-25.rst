=======
full-25
=======

Run full-25 is one uninterrupted build from a clean clone of 235e34c with an empty build
folder: ``make cts THREADS=8``, then ``make signoff THREADS=12 RECORD=1`` in the same
folder, with the release run and the alignment with layout delays started beside
sign-off once the views stood. It is the first routed run with three changes since
full-24: the reset and scan-enable trees cut at the SRAMs (349fb83, review N4,
runs/place-tree-split.rst), the ECO's repair of the nets over the limits on their
extracted wires and the slow session without repair_design (235e34c, N7 and N5,
runs/eco-routed-repair.rst), and the antenna rounds of a session with nothing to repair
(e11a121, N6). The tree stage was done at 10 min, routing at 1 h 29 min, the ECO at
2 h 55 min, the views at 3 h 09 min and sign-off at 3 h 46 min.

Placement, tree and routing
===========================

Placement's trees have 14 / 543 / 85 buffers for the line, mem and ing resets and 960
for scan_en (full-24: 12 / 340 / 84 and 852); after the gate clones, 137 scan-enable
leaves were split with 327 new buffers. The clock tree is full-24's: at the tree stage
(flow's wire model, ss) its insertion was 5.50 / 5.30 / 5.43 ns (clk_mem / clk_line /
clk_ing) with skew 0.48 / 0.17 / 0.39 ns, and clk_ing_o 6.21 ns after the port delay. The
routing stage's global route had no overflow (10,029,584 um). After its repairs it read
-0.10 ns of setup (TNS -0.12 ns) and +0.37 ns of hold at ss (full-24: -0.15 and -0.35 ns).
Detailed routing ended without a marker, and the antenna rounds left 38 nets over the
ratio for the ECO.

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
   * - slow: setup (0.05 ns margin) and hold at ss
     - setup +0.28, hold +0.43
     - nothing to repair
     - none
     - none
   * - fast: hold at ff, then antenna rounds
     - hold +0.04
     - hold +0.05
     - 2 hold buffers
     - one stop on two reset pins without an access point, two sessions, 29 passes;
       three antenna rounds, 120, 37 and 8 diodes
   * - electrical: slew and capacitance at ss (30% margins), then the nets over the
       limits on the extracted wires, then antenna rounds
     - setup +0.19, hold +0.44; 97 nets over the limits extracted
     - setup +0.33
     - 183 buffers and 1,690 resized, then 23 buffers and 38 resized in the scaled
       repairs (scales 1.5 to 5: 80, 5, 7, 3, 1 and 1 nets); 4,997 nets rerouted
     - one stop on a reset pin without an access point, two sessions, 24 passes; two
       antenna rounds, 279 and 25 diodes
   * - typical: hold at tt, then its slew repair
     - hold +0.14; 2 nets over the limits extracted at tt
     - hold +0.18
     - 1 resized; 2 nets rerouted
     - one stop on two reset pins without an access point, two sessions, 4 passes
   * - final: hold at ff again, then its slew repair
     - hold +0.05
     - nothing to repair
     - none
     - none

The slow session, without its repair_design, had nothing to repair, and the electrical
session began at +0.19 ns of setup (full-24: -1.20 ns after the slow session's
clkbuf_1, review N5). Extracted at ss after the typical session (the same extraction
as the views), the layout had 69 slew and 6 capacitance lines over the limits with the
case analysis lifted, the worst 2.28 ns at wire6929/A (full-24's electrical session:
172 and 5, 5.45 ns). Every ECO routing stopped once on reset pins of u_gate_control or
u_config_regs without an access point (DRT-1231), and the next session routed them.

Sign-off
========

``make signoff THREADS=12 RECORD=1`` on the build, with the pending list and the views of
235e34c (full-24's), the run's report shortened:

::

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/muriqui_hfb_ff_n40C_1v95.lib: 890 entries differ from build/views/muriqui_hfb_ff_n40C_1v95.lib: ...
   FAIL  antenna      1 of 2 items passed, 387 s
           fail pending/*: nothing fails under the pending row muriqui_hfb:antenna: remove the row
   OPEN  electrical   13 of 19 items passed, 1179 s
           fail slew/func/ss_100C_1v60: 69 pins over; worst wire6929/A 2.282 ns (at most 1.5), ANTENNA_5185/DIODE 2.281 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 6 pins over; worst _066170_/X 412.1 fF (at most 330.5), _065299_/Y 380.9 fF (at most 360.7)
           fail slew/func/tt_025C_1v80: 2 pins over; worst wire6929/A 1.564 ns (at most 1.5), ANTENNA_5185/DIODE 1.564 ns (at most 1.5)
           (the same three in mode shift)
   PASS  slack        42 of 42 items passed, 1180 s
   PASS  lvs          11 of 11 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  clocks       13 of 13 items passed, 1416 s
   PASS  routing      6 of 6 items passed, 1419 s
   PASS  drc          3 of 3 items passed, 2199 s
   figures: ... cell_area_um2=1.0915e+06 wire_length_um=8.1347e+06 power_mw=98.447 period_ns=12.8 setup_slack_ns=0.19027 hold_slack_ns=0.050935 ...
   SIGNOFF FAIL muriqui_hfb (not signed off): 27 passed; failed: antenna, rebuilt; open: electrical; not applicable: frozen, levels, faults, record

The antenna check itself passed: no net breaks the ratio, and the item that failed is the
pending row of full-24's two nets, which must go (e11a121's rounds, review N6). rebuilt
failed because the run's views differ from full-24's committed ones; full-25's are
committed since fbae2f4. Setup (+0.190 ns, full-24 +0.608 ns) and hold (+0.051 ns, full-24
+0.019 ns) pass at every corner in both modes. Slew and capacitance misses fell from 168
and 5 to 69 and 6 at ss, from 32 and 1 to 2 and 0 at tt, and from 29 and 1 to none at ff;
bank 2's dout1[0] (review E6) is no longer over at tt. The worst slew is on wire6929, a
buf_16 north of bank 4 that wire8017 drives from the gap between banks 4 and 5 over
970 um; the worst capacitance on _066170_ (clkbuf_4, 13 loads in the west of the middle
channel, 973 um).

The project's own checks in the run passed alignment, four-state, scan shift, clock-tree
slew, SRAM input slew, shift capture, floorplan and views, and failed clock skew (on its
insertion figures at ss), clock reach and the bound runs (8 passed, 3 failed).

Clock tree on the routed layout
===============================

``scripts/run_clock_skew.sh`` on the final layout with the views' SPEF, times from the
clk_line pin, ss / ff (full-24 in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (ns)
     - ff (ns)
     - Limit (ns)
   * - insertion clk_line / clk_mem / clk_ing
     - 5.50 / 5.66 / 5.58 (5.64 / 5.75 / 5.70)
     - 2.06 / 2.14 / 2.11 (2.12 / 2.15 / 2.15)
     - 3.5 / 4.0 / 4.0
   * - insertion at clk_ing_o
     - 6.36 (6.50)
     - 2.41 (2.45)
     - 4.0
   * - skew within clk_line / clk_mem / clk_ing
     - 0.25 / 0.60 / 0.38 (0.31 / 0.59 / 0.39)
     - 0.11 / 0.25 / 0.17 (0.14 / 0.22 / 0.17)
     - 0.6
   * - clk_line to clk_mem, clk_mem to clk_line, clk_line to clk_ing
     - 0.36 / 0.29 / 0.24 (0.35 / 0.28 / 0.28)
     - 0.14 / 0.12 / 0.09 (0.14 / 0.13 / 0.14)
     - 0.6
   * - clk_ing to clk_mem
     - 0.27 (0.32)
     - 0.15 (0.14)
     - 0.6
   * - clk_ing_o to the west input registers
     - 1.11 (1.19)
     - 0.44 (0.47)
     - placed late by design

Every skew figure lies within 0.6 ns at both corners, clk_mem at ss on the limit
(0.600 ns). The SRAM clock pins lie between 5.06 and 5.49 ns at ss. The check fails on
insertion at ss only. ``scripts/run_clock_slew.sh``: the worst clock-tree pin is
clock_trunk_365/A with 0.671 ns at ss and 0.298 ns at ff in both modes.

SRAM inputs and clock reach
===========================

``scripts/sram_slew.tcl`` passes: every one of the 586 SRAM inputs is within 0.5 ns at
ss, the worst 0.447 ns at bank 4's csb0 (full-24: 4 over, 0.755 ns).
``scripts/clock_reach.tcl`` fails as in full-24: 320 clock pins lie more than 3.4 mm
from clk_line, the farthest 3,721 um (ingress registers at the west pins).

Alignment with layout delays
============================

``scripts/run_alignment_sdf.sh build/final/muriqui_hfb.odb CORNER
build/views/muriqui_hfb_CORNER.spef`` passes at both corners (10,432 of 93,838 cells
annotated): after every block reset, domain reset and scan exit, clk_mem and clk_ing
rose on the same clk_line edge, without runt pulses. The 2,586 dividing gates lie within
0.356 ns over 909 clk_line edges and 0.521 ns over 189 scan_clk edges at ss, and within
0.169 ns over 907 and 0.253 ns over 189 at ff.

With the pending list and the views of fbae2f4, ``signoff run --only
rebuilt,antenna,electrical`` on full-25's build passed rebuilt (4 of 4 items) and antenna
(1 of 1), and electrical stood open on its pending row (SIGNOFF PARTIAL). Every check that
failed in the run is then either passed or on the pending list. A whole sign-off run with
that list and those views was not made.

Release run
===========

``signoff run signoff/muriqui_hfb.toml --release -j 4`` on the build, started beside
sign-off with 235e34c's pending list and full-24's committed views, took 55 min:

::

   SIGNOFF FAIL muriqui_hfb (not signed off): 28 passed; failed: antenna, electrical, rebuilt; not applicable: frozen, levels, faults

drc, lvs, routing, slack, clocks, ir and record passed. Electrical fails there because
the release bars allow nothing open; antenna failed on full-24's pending row and rebuilt
on full-24's views, as in the sign-off run. The clone took fbae2f4's pending list and
views after the release run's antenna and rebuilt checks had run. It was not repeated.
