=======
full-22
=======

Run full-22 is one build from a clean clone of f6f45d3 (full-21's release commit) with an
empty build folder, brought forward as the flow changed during the run: ``make place
THREADS=8`` on f6f45d3, then ``make views`` on 9d68c90 (the tree step stopped on a trunk
cell inside a blockage), on c92c0c6 (stopped by hand in routing, once the tree's hold
step had shown the forwarded clock's latency, design review L2), on 47a124d at eight
threads (the routing stage stopped with DRT-0352, design review L4), and on e7d068b from
the routing stage on at 12 threads; views and sign-off as below. A stage ran again
whenever the content of its inputs changed, so the final database is what e7d068b builds
from the tree stage on, with the tree at eight threads. Synthesis, floorplan and
placement came out byte-identical to full-21's (placed database md5 cff1e2bc). The
changes from full-21: the trunk's wires keep to the channels (design review L1),
clk_ing_o is generated from clk_line at its port (L2), the ECO's last slew repair sees
wire loads and constant nets and is followed by antenna rounds (L3), and congested
guides are unflagged before detailed routing (L4).

Placement and tree
==================

Placement is full-21's. The tree step placed 639 trunk inverters (full-21: 615), none
inside an obstacle, with 24 legs round macros, none through a 60 um bank gap, up to 16
inverters from the root to a gate (full-21: 12), and 1,024 delay cells to balance the
regions (full-21: 452), with a target of 5.55 ns at the gates (4.59 ns). Its own report
(the flow's wire model, no derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Insertion at ff (ns)
     - Skew at ff (ns)
   * - clk_line
     - 1,149
     - 6.19
     - 0.25
     - 2.27
     - 0.10
   * - clk_mem
     - 11,321
     - 6.23
     - 0.39
     - 2.32
     - 0.19
   * - clk_ing
     - 1,709
     - 6.18
     - 0.26
     - 2.30
     - 0.13
   * - clk_ing_o (pin)
     - 1
     - 6.94
     -
     - 2.59
     -

Setup repair after the tree reached -0.80 ns at ss (time_base's high word), and hold
repair at ff found 598 endpoints and ended at +0.10 ns. At global route on this tree
(a trial, runs, cts-channel) the worst trunk input slew was 0.56 ns and every SRAM clock
pin arrived between 6.11 and 6.74 ns at ss.

Routing
=======

Global routing ended without overflow, with 10.17 million um of wire (full-21: 10.18):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            977707        404996           41.42%             0 /  0 /  0
   met2           1002516        380420           37.95%             0 /  0 /  0
   met3            859298        285623           33.24%             0 /  0 /  0
   met4            545024         93495           17.15%             0 /  0 /  0
   Total          3384545       1164534           34.41%             0 /  0 /  0

Repair on global-route parasitics (380 buffers, 268 cells resized, then setup repair on
367 endpoints and 6 hold buffers) left setup at -0.80 ns (TNS -4.2 ns) and hold at
+0.06 ns. Its incremental routes and the antenna repair ended with one gcell over by one
track at (2,512, 1,580) um, in the strip between bank 7 and the keep-out; 227,040 of
928,059 guides were then flagged and unflagged again. Detailed routing converged
without a marker, and so did both antenna rounds:

::

   markers per pass   96419 52920 49086 8687 900 107 29 12 12 0
   antenna round 1    65365 20969 18425 4778 929 184 96 52 52 0
   antenna round 2    25757 7653 6590 2173 668 265 79 35 32 0

After detailed routing 571 nets broke the antenna ratio, 126 after the first round and
30 after the second, which go to the ECO. The stage took 1 h 14 min at 12 threads.

ECO
===

Each session extracts the routed layout at its corner, repairs, and routes the changes.
Every session's detailed routing converged without a marker.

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
       removed, then 4 passes to no marker
   * - slow: slew, setup and hold at ss
     - setup -0.06, hold -0.02
     - setup +0.03, hold +0.05
     - 42 buffers, 134 resized, 3 hold buffers; 494 nets rerouted
     - 10 passes to no marker
   * - fast: hold at ff, then antenna rounds
     - hold -0.11 (90 endpoints)
     - hold +0.05
     - 86 hold buffers; 156, 42 and 13 diodes
     - 7 passes; antenna rounds on 48, 16 and 4 nets, each to no marker
   * - final: slew and capacitance at ss, then antenna rounds
     - setup -0.03; 680 slew and 64 capacitance violations within the 20% margins
     - setup -0.00
     - 88 buffers, 667 resized; 1,996 nets rerouted; 86 diodes
     - 6 passes; one antenna round on 15 nets, 7 passes, then no net over the ratio

The ECO took about 1 h 10 min at 12 threads (full-21: about 1 h 30 min at six).

Clock tree on the routed layout
===============================

``scripts/run_clock_skew.sh`` on the final layout with the views' SPEF (the sign-off
extraction rules), times from the clk_line pin, ss / ff (full-21 in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (ns)
     - ff (ns)
     - Limit (ns)
   * - insertion clk_line / clk_mem / clk_ing
     - 6.60 / 7.14 / 6.52 (7.28 / 7.89 / 7.82)
     - 2.59 / 2.76 / 2.51 (2.84 / 3.04 / 3.01)
     - 3.5 / 4.0 / 4.0
   * - insertion at clk_ing_o
     - 6.94 (7.25)
     - 2.64 (2.77)
     - 4.0
   * - skew within clk_line / clk_mem / clk_ing
     - 0.34 / 1.37 / 0.64 (0.42 / 2.70 / 2.60)
     - 0.15 / 0.64 / 0.34 (0.18 / 1.13 / 1.08)
     - 0.6
   * - clk_line to clk_mem, clk_mem to clk_line, clk_line to clk_ing
     - 0.52 / 0.25 / 0.28 (2.38 / 0.26 / 1.21)
     - 0.28 / 0.10 / 0.12 (0.98 / 0.10 / 0.49)
     - 0.6
   * - clk_ing to clk_mem
     - 0.80 (1.94)
     - 0.39 (0.86)
     - 0.6
   * - clk_ing_o to the west input registers
     - 1.00 (1.00)
     - 0.38 (0.38)
     - placed 0.8 ns late by design

clk_mem's registers spread 5.88 to 6.73 ns at ss; its SRAM clock pins 5.77 to 7.14 ns, the
latest bank 6's clk0, which also sets clk_mem's skew at ff (2.12 to 2.76 ns). At ff every
insertion is within its limit, and every figure but clk_mem's skew (0.64 ns) passes. At ss
insertion misses by 3.1 ns: the deeper trunk (16 inverters) and its balance delay.

``scripts/run_clock_slew.sh``: the worst clock-tree pin is clock_trunk_558/A with 0.670
ns at ss and 0.320 ns at ff in both modes, within 1.5 ns (full-21: 1.82 ns at ss).

SRAM inputs
===========

``scripts/sram_slew.tcl``: none of 586 SRAM inputs over 0.5 ns at ss, the worst 0.472 ns
at bank 4's addr0[4] (full-21: 2 over, worst 0.628 ns).

Alignment with layout delays
============================

``scripts/run_alignment_sdf.sh build/final/muriqui_hfb.odb CORNER
build/views/muriqui_hfb_CORNER.spef`` at ss and ff (10,599 of 94,027 cells annotated).
After every block reset, domain reset and scan exit, clk_mem and clk_ing rose on the
same clk_line edge at both corners. Both runs fail. At ff the dividing gates of one
scan_clk edge rose 0.647 ns apart in shift, over 0.6 ns (0.406 ns over 922 clk_line
edges). At ss the gates rise up to 6.003 ns after clk_line, past the bench's 6.0 ns
window for naming the edge that caused a rise, which follows from the insertion at ss.
The ff table, shortened:

::

   event                       clk_mem  clk_ing stop/net  result
   reset release                     3        3           ok
   reset at clk_ing_o+0.3            3        3        2  ok
   block reset 0  0.3                2        2        2  ok
   block reset 3 12.5                3        3        1  ok
   rst_mem_n 0  0.3                  0        0        1  ok
   rst_ing_n 0 12.5                  1        3        2  ok
   scan exit  0.3  0.3               3        3           ok
   clock       phases  high min  high max   low min   low max  errors
   clk_ing       1552     6.500     6.500    44.700    44.700       0
   clk_ing_o     1558     6.498     6.498    44.702    44.702       0
   2520 dividing gates, largest spread 0.406 ns over 922 clk_line edges and 0.647 ns over 189 scan_clk edges
   ALIGNMENT SDF FAIL: ALIGNMENT FAIL 135 errors

Views
=====

``make check_views``: 24 of 33 items pass, as on full-21. At ss, tt and ff the Liberty
has no arc or check on the west ports and on the scan ports (write_timing_model relates
arcs only to clocks on input ports, and clk_ing_o is generated on an output); LEF, SDC
and the compared port arcs pass.

Sign-off
========

``make signoff THREADS=8 RECORD=1`` on the build, with the views committed at 5ae6e45 and
the pending list of f6f45d3 (the run's report, shortened):

::

   FAIL  antenna      1 of 2 items passed, 342 s
           fail pending/*: nothing fails under the pending row muriqui_hfb:antenna: remove the row
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  routing      6 of 6 items passed, 1482 s
   OPEN  electrical   7 of 19 items passed, 1575 s
           fail slew/func/ss_100C_1v60: 149 pins over; worst ANTENNA_5357/DIODE 8.533 ns (at most 1.5), u_ingress/port_data[118]$_DFF_P_/D 8.533 ns
           fail capacitance/func/ss_100C_1v60: 7 pins over; worst u_buffer_manager/u_bank0/u_macro/dout1[6] 86.67 fF (at most 27.56), u_release_scheduler/head_pass[31]$_DFF_PN0_/Q 167.1 fF (at most 115.4)
   OPEN  slack        37 of 42 items passed, 1576 s
           fail setup/func/ss_100C_1v60: -0.022176 ns (at least 0), u_time_base/time_high[1]$_DFF_PN0_/Q to u_time_base/time_high[43]$_DFF_PN0_/D; 1 of 31423 endpoints miss
           fail hold/func/tt_025C_1v80: -0.010848 ns (at least 0), u_buffer_manager/write_data[87]$_DFF_P_/Q to u_buffer_manager/u_bank6/u_macro/din0[23]; 1 of 31345 endpoints miss
           fail hold/func/ff_n40C_1v95: -0.00454 ns (at least 0), same path
   FAIL  clocks       13 of 14 items passed, 1817 s
           fail pending/*: nothing fails under the pending row muriqui_hfb:clocks: remove the row
   figures: ... cell_area_um2=1.0816e+06 wire_length_um=8.2671e+06 power_mw=102.64 period_ns=12.8 setup_slack_ns=-0.022176 hold_slack_ns=-0.010848 ...
   SIGNOFF FAIL muriqui_hfb (not signed off): 26 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, levels, faults, record

antenna and clocks failed on their pending rows alone: full-22 has no antenna violation
and meets the port skew and the clock-pin slew. bb4f288 removes both rows (and the
clock-tree slew and SRAM slew rows, which full-22's own checks pass) and renews the
others. The electrical misses at tt and ff are 42 and 2, and 29 and 1; in mode shift
they are the same pins. The project's own checks: alignment, four-state, scan shift,
clock-tree slew, SRAM slew, shift capture and floorplan pass; clock skew and views fail
(7 passed, 2 failed).

With the pending list of bb4f288, ``signoff run signoff/muriqui_hfb.toml --only
antenna,clocks,slack,electrical --out build/signoff_pending`` on the same build:

::

   PASS  antenna      1 of 1 items passed, 207 s
   OPEN  electrical   7 of 19 items passed, 653 s
   OPEN  slack        37 of 42 items passed, 653 s
   PASS  clocks       13 of 13 items passed, 904 s
   SIGNOFF PARTIAL muriqui_hfb (not signed off): 2 passed; open: slack, electrical; not run: lock, design, ...

Release run
===========

``signoff run signoff/muriqui_hfb.toml --release --out build/signoff_release -j 4`` on
the same build, started beside ``make signoff`` with the pending list of f6f45d3:

::

   FAIL  antenna      1 of 2 items passed, 2195 s
   FAIL  electrical   7 of 19 items passed, 2619 s
   FAIL  slack        37 of 42 items passed, 2620 s
   FAIL  clocks       13 of 14 items passed, 2868 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL muriqui_hfb (not signed off): 27 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, levels, faults

antenna and clocks failed on the stale rows as above; slack and electrical fail, since
the release bars allow nothing open. The release run was not repeated with the renewed
pending list.
