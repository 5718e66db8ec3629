=====================================================================
Run full-13: one uninterrupted make signoff from a clean checkout
=====================================================================

Run full-13 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of commit f012269
(frozen RTL of b8bd2a4), with an empty build folder and a HOME of its own that held nothing, started once at
22:59 and never advanced or restarted. It ran synthesis, floorplan, scan, macros, pins,
grid, placement, the clock trees, routing, the three ECO sessions with their antenna
round, fill, GDS, the views, a whole sign-off run in both modes at every corner, and
the project's own checks, and ended at 02:10 (3 h 11 min on this machine, with other
runs beside it for most of that time). make exited with status 2, since two of the
project's own checks fail (below); everything before them completed.

The flow of f012269 is that of full-12's last start (b5417c8); the commits between
change only documents, the pending list and the recorded figures. full-13 reproduced
full-12 figure for figure: the ECO logs read the same slacks and routing markers
(including the shift session's DRT-1231 stop and its retry), the final DEF is
byte-identical to full-12's, and sign-off's figures matched runs/signoff.csv, which
``--record`` rewrote without a change. The placement, clock tree, routing and ECO
figures are therefore those of :doc:`full-12`, which records them in full.

Sign-off
========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2190 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN muriqui_hfb (not signed off): 24 passed; open: antenna, slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every open check failed only on items under its pending row of f012269 (signoff/pending,
full-12's figures):

.. code-block:: text

   OPEN  slack        38 of 42 items passed
         fail hold/func/tt_025C_1v80: -0.06048 ns, 4 of 28937 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.031915 ns, 7 of 28937 endpoints miss
         (the same in mode shift: -0.060251 and -0.031913 ns)
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 447 pins over; worst u_buffer_manager/u_bank4/u_macro/din0[14] 6.017 ns
         fail capacitance/func/ss_100C_1v60: 37 pins over; worst hold19895/X 245.7 fF (at most 81.49)
         (tt: 94 slew, 16 capacitance; ff: 27 and 4; the same in mode shift)
   OPEN  clocks       11 of 13 items passed
         fail slew/func/tt_025C_1v80: 659.81 ps (at most 150); 844 of 14144 pins over
   OPEN  antenna      0 of 1 items passed
         fail nets: gc_wdata[21] on met1 (ratio 490.12), net1685 on met3 (ratio 576.87, at most 400)

Setup +0.332 ns at ss; DRC clean; LVS passes; static IR drop within its limit on both
rails; 76.409 mW (sign-off's figures line).

The project's own checks
========================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/run_alignment.sh`` on the final netlist (second acceptance result)
     - pass
   * - ``scripts/run_xcheck.sh`` on the final netlist
     - pass
   * - ``scripts/run_scan_shift.sh`` on the final netlist
     - pass
   * - ``scripts/run_clock_skew.sh`` (first acceptance result)
     - fail: at ss insertion 6.16 / 9.18 / 8.14 ns (clk_line / clk_mem / clk_ing) and
       7.87 ns at clk_ing_o, skew 3.76 / 3.13 / 1.94 ns, across 3.16 / 1.08 / 1.59 ns; at
       ff insertion 2.22 / 3.24 / 2.95 and 2.85 ns, skew 1.38 / 1.15 / 0.78 ns, across
       1.09 / 0.39 / 0.59 ns
   * - ``scripts/run_clock_slew.sh``
     - fail at ss in both modes: 2 of 25,000 clock-tree pins, worst 3.04 ns at
       ``u_release_scheduler_g_stream_12_u_head_gate_u_cell_trunk_2_west_1/A``; pass at ff
   * - ``scripts/run_shift_capture.sh``
     - pass
   * - floorplan check
     - pass

The two failures stand in signoff/pending (clock_insertion, clock_skew, clock_slew).

The worst clock-tree slew, read on full-12's final layout with sign-off's ss
parasitics in a session of the project's own: the west rib of stream 12's head-gate
trunk joins a clkinv_16 at (1,750, 1,592) um to the next at (975, 1,611) um, 775 um
apart, with 0.61 pF of wire (about 0.8 fF/um, four times a straight met3 or met4 run).
The trunk's row lies at the height of an SRAM row, and the clock layers (met3 and met4)
go round the macros. Stream 14's rib (2.44 ns) is the same case.
