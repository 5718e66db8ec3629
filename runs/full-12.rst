=====================================================
Run full-12: the ECO routes, third pass to GDS
=====================================================

Run full-12 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of commit e8854e2,
with the frozen RTL of b8bd2a4. Before the clock tree stage ran, the clone was advanced
to 3ae30c3 (leaf size); during routing it was advanced to a19e44b (the ECO's extraction
in a session of its own). Since make had read its Makefile at the start, its ECO rule
still lacked the extraction step, so it stopped at the ECO, and ``make signoff
THREADS=8 RECORD=1`` was started again at e100824. In that start the shift session's
router stopped with DRT-1231, and its second pass in the same session kept 1,113
markers through 14 passes that routed nothing; the stage then failed its placement check
on the padding of one and3_1 (DPL-0033). The third start, at b5417c8, ran the ECO with
its routing in sessions of its own, then fill, GDS, views, sign-off and the project's
own checks. make's stamps compare content, so no stage before the ECO ran again after
the first start.

What changed since full-11
==========================

- Placement gives each constant load its own tie cell (41 high, 23 low) and buffers the
  scan_en pin and the long wires to its tree's top buffers; full-11 had left both to the
  ECO, which did not finish.
- The placement padding that kept conb_1 apart from its neighbours covers and2_0 and
  and3_1 too: full-11's one npc.2 marker sat between an o21ai_0 and an and2_0.
- Clock leaves keep to 24 sinks within 80 um (30 within 100 um in full-11): about 900
  of full-11's 962 clock pins over 150 ps of slew at tt sat on leaves of 30 to 32 sinks.
- Mode shift declares the paths into the scan flops' D pins false, with
  ``scripts/shift_capture.tcl`` as its proof; 1,025 of full-11's 1,113 shift-mode hold
  misses at ss were such pins.
- The ECO extracts its parasitics in a session of its own, routes in sessions of its
  own, and has a first session that repairs hold in mode shift.

Placement and clock tree
========================

The synthesized netlist (78,488 cells) and the outline are those of full-11.
Placement's repair inserted 5,482 buffers and resized 4,777 cells; setup with ideal
clocks read -1.35 ns on clk_line and -1.79 ns on clk_mem, as in full-11. Every tie cell
drives one load after placement, and the scan_en pin drives one buffer.

At ss, with estimated parasitics, the tree came out as follows:

.. code-block:: text

   Clock insertion and skew after the balance:
     clk_mem     11321 sinks  insertion 7.608  mean 6.292  skew 1.716
     clk_line     1145 sinks  insertion 6.058  mean 5.939  skew 0.432
     clk_ing      1710 sinks  insertion 6.871  mean 6.293  skew 0.978
   Forwarded clock: 2 delay cells, pin at 6.860 ns for registers up to 6.182 ns

One leaf over 24 sinks was split under eight clkbuf_16 cells, and the balance added
1,274 delay cells in four passes. At ff the tree reads 2.73, 2.18 and 2.47 ns of
insertion and 0.68, 0.16 and 0.43 ns of skew. Hold repair after the tree reported 2,980
buffers at ss and 5,590 at ff (RSZ-0032, whose count fell short of the cells added in
another session, so these are the repair's own figures), and ended at +0.07 ns at ff.

Routing
=======

Global routing after the tree ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            762095        344983           45.27%             0 /  0 /  0
   met2            803607        352831           43.91%             0 /  0 /  0
   met3            859158        357734           41.64%             0 /  0 /  0
   met4            545103        154135           28.28%             0 /  0 /  0
   Total          2969963       1209683           40.73%             0 /  0 /  0

Repair on its parasitics left setup at -0.30 ns (TNS -0.80 ns). Hold repair stopped at
-2.69 ns on u_ingress/beat_data[78]/SCD (RSZ-0064) with 25 buffers reported; a session of its
own on the saved database, with its own global route, read +0.17 ns on the same path,
so the figure depends on that session's incremental global routes and is not explained
here. Antenna repair at global route inserted 10,034 diodes in five rounds. Detailed
routing converged without a marker:

.. code-block:: text

   iteration        0       1       2      3    4   5   6
   violations   80,056  31,502  27,731  3,291  186   8   0

Two antenna rounds followed, each with a detailed routing pass that ended without a
marker. The nets that break an antenna rule went from 385 to 47 to 2.

ECO
===

Each session extracts its parasitics in a session of its own, repairs and places in a
second, and routes in a third, run again after a DRT-1231 stop:

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair
     - After repair (estimate)
     - Routing passes (markers)
   * - shift (hold, mode shift, ss)
     - setup +8.36 ns, hold -1.59 ns (191 endpoints)
     - hold -0.21 ns (RSZ-0064)
     - first session stopped with DRT-1231 at the reset pin of
       ``u_gate_control/walk_found[6]`` (net mem_reset_tree_net_280); second session
       1,625 / 879 / 752 / 82 / 0
   * - slow (setup, hold and slew, mode func, ss)
     - setup +0.34 ns, hold -0.44 ns (64 endpoints)
     - setup +0.34 ns, hold +0.05 ns; 619 nets rerouted
     - 7,262 / 1,555 / 1,225 / 29 / 1 / 1 / 0
   * - fast (hold, mode func, ff)
     - hold -0.18 ns (1,263 endpoints)
     - hold -0.01 ns (RSZ-0064)
     - 7,405 / 4,055 / 3,713 / 366 / 51 / 23 / 7 / 7 / 0; antenna round (30 nets):
       4,057 / 819 / 692 / 20 / 5 / 5 / 0

The fast session's hold buffers are buf_1 cells, and some sit in front of loads that
the slow session had repaired for slew: ``hold19895`` drives u_buffer_manager's write
data bit 14 into the bank SRAMs (9 pins, 246 fF at ss), which gives the worst slew miss
of sign-off (6.0 ns at bank 4's din0[14]). The slow session's repair ran before these
buffers existed, and nothing repairs slew at ss after them.

Sign-off
========

The first pass ended ``SIGNOFF FAIL``: 23 checks passed, and drc failed only because
its pending row had nothing left to cover (no marker in the layout). The lines that
stand, cut short:

.. code-block:: text

   OPEN  slack        38 of 42 items passed
         fail hold/func/tt_025C_1v80: -0.06048 ns, u_release_scheduler/g_stream[13].stored_release[18]
              to u_release_scheduler/g_stream[12].stored_release[15]/SCD; 4 of 28937 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.031915 ns, u_release_scheduler/g_stream[2].stored_release[4]
              to u_release_scheduler/group_best_release[134]/SCD; 7 of 28937 endpoints miss
         (the same two in mode shift)
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 447 pins over; worst u_buffer_manager/u_bank4/u_macro/din0[14] 6.017 ns
         fail capacitance/func/ss_100C_1v60: 37 pins over; worst hold19895/X 245.7 fF (at most 81.49)
   OPEN  clocks       11 of 13 items passed
         fail slew/func/tt_025C_1v80: 659.81 ps (at most 150), u_ingress/frame_release[31]/CLK;
              844 of 14144 pins over (the same in mode shift)
   OPEN  antenna      0 of 1 items passed
         fail nets: 2 nets break an antenna rule: gc_wdata[21] on met1 (ratio 490.12),
              net1685 on met3 (ratio 576.87, at most 400.00)
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row muriqui_hfb:drc: remove the row
   PASS  ir           VPWR 0.020% (0.358 mV), VGND 0.023% (0.413 mV), at most 3; 76.41 mW

Setup is met at every corner. The worst setup path at ss (+0.33 ns) runs from the
release scheduler's pick register to the enable of the buffer manager's head clock gate,
whose clock arrives straight from the clk_mem bypass mux:

.. code-block:: text

   u_release_scheduler/pick_stream[0]$_DFFE_PN0P_/CLK     7.079   (clk_mem, leaf)
   u_release_scheduler/pick_stream[0]$_DFFE_PN0P_/Q       8.637
   ... 27 cells across the die ...
   u_buffer_manager/u_head_gate/u_cell/GATE              26.836   data arrival
   u_buffer_manager/u_head_gate/u_cell/CLK               28.272   (25.6 ns later, at the mux)
   uncertainty -0.800, pessimism +0.279, setup -0.582    27.168   data required
   slack                                                  0.332

Hold at ss is met in both modes: +0.19 ns in mode func, +0.03 ns in mode shift
(scan_in[0] to u_time_base/time_high[17]). The hold misses at tt and ff lie on the
release scheduler's scan paths between streams; the ECO repairs hold at ss and ff only,
and its ff session stopped 0.01 ns short of its margin. The electrical misses at ss are
led by the ff session's buf_1 hold buffers (above). The clock-pin slew misses at tt went
from 962 to 844 pins with the smaller leaves; the worst stays on the ingress tree.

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
     - pass: 8 chains, 14,119 scan flops, every bit as shifted in
   * - ``scripts/run_shift_capture.sh``
     - pass: SCE at 1 at all 14,119 scan flops under the shift constraints
   * - ``scripts/run_clock_skew.sh``
     - fail: insertion 6.16 / 9.18 / 8.14 ns at ss and 2.22 / 3.24 / 2.95 ns at ff
       (clk_line / clk_mem / clk_ing), clk_ing_o 7.87 and 2.85 ns; skew within a domain
       up to 3.76 ns at ss and 1.38 ns at ff, across exchanging domains up to 3.16 and
       1.09 ns
   * - ``scripts/run_clock_slew.sh``
     - fail at ss: two pins, the worst 3.04 ns at
       ``u_release_scheduler_g_stream_12_u_head_gate_u_cell_trunk_2_west_1/A``, in each
       mode; pass at ff
   * - floorplan check
     - pass

clk_mem's latest sink at ss (9.18 ns, 0.5 ns later than full-11's) sits behind the
west trunk of release-scheduler stream 12's head gate, which also has the worst
clock-tree slew. At ff the insertion delays are within 3.5 and 4.0 ns; at ss the path
ahead of the divided trees alone takes about 3 ns.

Second sign-off pass
====================

With the pending list and the recorded figures of 4d06374 (drc's row removed, the other
rows carrying full-12's figures), ``signoff run`` on the same layout ended as follows,
with record passing 17 of 17 against runs/signoff.csv and drc passing 3 of 3:

.. code-block:: text

   SIGNOFF OPEN muriqui_hfb (not signed off): 25 passed; open: antenna, slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

Next steps
==========

- A slew and capacitance repair at ss after the ff hold session, or hold buffers that
  can drive the SRAM write-data nets, for the electrical misses. A trial on a copy of
  full-12's ECO database, with a fourth session that ran repair_design at ss after the
  ff session (33 cells resized, 10 buffers; not committed), read 266 slew and 10
  capacitance misses at ss in its own sign-off run, the worst at antenna diode pins
  (3.67 ns), but 6 antenna nets and hold -0.053 ns at ff on 11 endpoints, since no
  antenna round and no hold check at ff followed it.
- Hold at tt, which no ECO session repairs, and the last 0.01 ns of the ff session.
- The clock root: at ss the path ahead of the divided trees takes about 3 ns, so the
  4.0 ns insertion limit needs a different root; the gated trunks of the scheduler's
  head gates set clk_mem's latest sink and the worst clock-tree slew.
- One ``make signoff`` from a clean checkout of a fixed commit without a restart: full-12
  needed two restarts after the clone was advanced.
