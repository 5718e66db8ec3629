=================================================
Run full-11: fitted wire model, second pass to GDS
=================================================

Run full-11 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of commit 23025ea,
with the frozen RTL of b8bd2a4 and the bench fix of efab992. While detailed routing ran,
the clone was advanced to ecc3721, which changed only the ECO stage, the floorplan check
and its make rule; make's stamps compare content, so no stage that had run was affected.
The ECO stopped in its detailed routing (below), so the run went on from the routed
database with ``make signoff THREADS=8 RECORD=1 ECO=0`` to fill, GDS, views, a whole
sign-off pass and the project's own checks. The clone was then advanced to f863823 (the
pending list, one crossing entry and the recorded figures), and ``signoff run`` was
repeated on the same layout.

What changed since full-10
==========================

- The flow's wire model comes from extraction. ``scripts/calibrate_rc.py`` fitted each
  net's extracted capacitance and resistance in full-10's layout to its routed length per
  layer (23,175 nets longer than 50 um, median error 6%). The maximum rules give 0.18 to
  0.22 fF/um, against 0.09 fF/um from the technology LEF.
- Clock leaves with more than 32 sinks are split under clkbuf_16 cells. Balance delay
  cells go ahead of the leaf's driver instead of driving the sinks, and the root select's
  registers get a clock buffer of their own.
- The test_mode synchronizer stays at the root tree's arrival instead of the balance's.
- Rows end two sites short of the keep-out.
- Two antenna rounds after detailed routing, where full-10 ran three.
- The bench's scan exit asserts the resets 1 ns after the clk_line edge.

Placement and clock tree
========================

The synthesized netlist (78,488 cells) and the outline are those of full-10. With the
fitted wires, placement's repair inserted 5,482 buffers and resized 4,777 cells, where
full-10's repair had seen half the load. Setup with ideal clocks read -1.35 ns on clk_line
and -1.79 ns on clk_mem, on long paths from the clock and reset block into the buffer
manager's link table.

At ss, with estimated parasitics, the tree came out as follows:

.. code-block:: text

   Clock insertion and skew after the balance:
     clk_mem     11321 sinks  insertion 7.706  mean 6.282  skew 1.826
     clk_line     1145 sinks  insertion 6.073  mean 5.914  skew 0.459
     clk_ing      1710 sinks  insertion 6.973  mean 6.255  skew 1.091
   Forwarded clock: 3 delay cells, pin at 6.954 ns for registers up to 6.171 ns

One leaf over 32 sinks was split under five clkbuf_16 cells. The balance then added 1,199 delay cells in four
passes. At ff the tree reads 2.77, 2.19 and 2.51 ns of insertion and 0.73, 0.18 and 0.47 ns of skew.
Repair after the tree left setup at -2.11 ns (TNS -13.9 ns) at ss. Hold repair inserted
2,952 buffers at ss and 5,468 at ff, and ended at +0.09 ns at ff.

Routing
=======

Global routing after the tree ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            762102        346805           45.51%             0 /  0 /  0
   met2            803607        353854           44.03%             0 /  0 /  0
   met3            859158        358374           41.71%             0 /  0 /  0
   met4            545103        154286           28.30%             0 /  0 /  0
   Total          2969970       1213319           40.85%             0 /  0 /  0

Repair on its parasitics left setup at -0.28 ns (TNS -0.62 ns) and hold at +0.04 ns at ss.
Antenna repair at global route inserted 9,676 diodes in five rounds. Detailed routing
converged without a marker:

.. code-block:: text

   iteration        0       1       2      3    4   5   6
   violations   79,104  30,844  27,953  3,515  129   1   0

Two antenna rounds followed, each with a detailed routing pass that also ended without a
marker. The nets that break an antenna rule went from 383 to 39 to 6. The keep-out edge
has no marker.

ECO
===

The ECO's extraction at ss read setup -0.11 ns and hold -1.09 ns before repair, against
-14.14 ns of setup in full-10. The fitted wire model thus brought the flow's estimates
within a few hundred picoseconds of extraction. The slow session then gave each constant
load its own tie cell (72 high and 125 low). It also buffered the scan_en pin and the long
wires behind it, resized 150 cells and added 30 buffers for slew, and added 335 hold
buffers. In the session that left setup at +0.33 ns and hold at +0.05 ns. Detailed routing
of the 751 touched nets then stopped with DRT-1010 (a non-orthogonal wire) on 223 nets
that the ECO had not touched: reset and scan-enable tree nets, clock nets, and nets into
SRAM data pins. Global routing without any edit followed by detailed routing does not show
it, so one of the edits causes it. On a copy of the routed database, taking the named nets'
wires away and routing again stopped on 200, 88, 42, 26, 13, 8, 6, 4, 1, 1 and then 92
nets in eleven attempts, the last batch during the router's first pass. Rerouting the
nets of every cell within 5 um of a changed cell in its row as well left the first list as
it was, and a pin_access call ahead of the edits made the router crash in its pin access
(signal 11). The ECO is open.

Sign-off
========

The first pass ended ``SIGNOFF FAIL``: 20 checks passed. gatesim, routing and record
failed only because their pending rows had nothing left to cover. crossings failed on one
chain that now ends in the gate control, which the scan_out entry did not name. drc
failed on one npc.2 marker. Their lines, cut short:

.. code-block:: text

   OPEN  slack        34 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.10637 ns, u_clock_reset/mem_phase_a$_DFF_PN1_/Q
              to u_buffer_manager/link[19][2]$_DFFE_PP_/D; 6 of 28998 endpoints miss
         fail hold/func/ss_100C_1v60: -1.0909 ns, u_ingress/stage_data[94]$_DFF_P_/Q
              to u_ingress/port_data[90]$_DFF_P_/SCD; 105 of 28937 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.49335 ns; 361 of 28937 endpoints miss
         fail hold/shift/ss_100C_1v60: -1.4257 ns, ing_be[5] to u_ingress/port_be[5]$_DFF_P_/D
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 1222 pins over; worst u_buffer_manager/u_bank4/u_macro/web0 9.127 ns
         fail capacitance/func/ss_100C_1v60: 139 pins over; worst _087573_/Y 544 fF (at most 184)
   OPEN  clocks       10 of 13 items passed
         fail port_skew/func/ss_100C_1v60/clk_ing: 1.8241 ns (at most 1.536)
         fail slew/func/tt_025C_1v80: 601.24 ps (at most 150); 962 of 14144 pins over
   OPEN  antenna      0 of 1 items passed
         fail nets: 6 nets break an antenna rule, the worst scan_enable_tree_net_1017 on met2
              (ratio 643.91, at most 400.00)
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 at (2149.20, 757.78)
   PASS  ir           VPWR 0.020%, VGND 0.023% (at most 3), 75.55 mW on the workload

The worst setup path starts at a clk_mem register of the clock and reset block beside the
clk_line pin and crosses the die to the link table. Its launch clock arrives at 6.49 ns and
its data at 30.70 ns, against 30.59 ns required. The ECO's repair had closed it. The slew
misses are led by the SRAM pins on the two tie cells, which the ECO splits. The clock tree
check, which failed in full-10 on the root select's registers, passes.

The project's own checks on the final netlist and layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/run_alignment.sh``
     - pass
   * - ``scripts/run_xcheck.sh``
     - pass
   * - ``scripts/run_scan_shift.sh``
     - pass
   * - ``scripts/run_clock_skew.sh``
     - fail: insertion 6.17 / 8.68 / 8.47 ns at ss and 2.21 / 3.12 / 3.08 ns at ff
       (clk_line / clk_mem / clk_ing); skew within a domain up to 3.80 ns at ss and 1.39 ns
       at ff, across exchanging domains up to 2.66 and 0.98 ns
   * - ``scripts/run_clock_slew.sh``
     - fail at ss: one pin, 1.97 ns at ``clk_ing_trunk_2_west_1/A``, in each mode; pass at ff
   * - floorplan check
     - pass

At ff the insertion delays are within 3.5 and 4.0 ns. At ss the path ahead of the divided
trees alone takes about 3 ns: the port, the root clock gate, the root OR gate, the divider
register and the bypass mux. The within-domain figure on clk_line (3.80 ns) comes from the
test_mode synchronizer, which now stays at the root tree's arrival while the other clk_line
registers are balanced to the divided clocks.

Second sign-off pass
====================

With the pending list and the recorded figures of f863823, ``signoff run`` on the same
layout ended ``SIGNOFF FAIL`` with 23 checks passed, antenna, drc, slack, clocks and
electrical open on their pending rows, and record passing 17 of 17 against
runs/signoff.csv. crossings failed once more, since the scan_out entry then also named
units that end no chain, and an entry pattern that matches no crossing fails the check.
With the entry of ae78749, which names the four units that end a chain,
``signoff run --only crossings`` on the same layout passes 7 of 7. A third whole pass on
the same layout, with the clone at 1bcf1ef, ended as follows:

.. code-block:: text

   SIGNOFF OPEN muriqui_hfb (not signed off): 24 passed; open: antenna, drc, slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
