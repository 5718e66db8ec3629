=======
full-35
=======

Run full-35 finishes the layout of 5d5ca36's RTL that run full-34 began. It takes run
full-34's build folder as that run left it (every stage to the end of the final session,
flow b4701e3, 14 threads, from a clean clone with an empty folder) and runs the stages
from the reroute stage on, with the flow of e71286a, whose reroute stage puts a diode
beside every gate of each net over the antenna ratio: ``make reroute`` and ``make
finish`` at 14 threads, ``make -j3 views THREADS=4``, the built LEF and Liberty views
copied to views/, then ``make signoff RECORD=1 THREADS=14`` (sign-off with ``--record``
beside the project's own checks). Every make was given ``-o build/eco_skew.odb`` (see
below). e71286a's inputs of every stage up to the final session equal b4701e3's.

Reroute stage
=============

.. list-table::
   :header-rows: 1

   * - Attempt
     - What its log shows
   * - 1, flow 8de3178 (22:29 to 23:28)
     - 2 nets with guides over a macro routed again globally; a routing pass to no
       marker; 19 nets over the antenna ratio (the final session's 19); round 1: 116
       diodes on the 19 nets, a pass, 7 nets left (link[82][1] again at 403 on met1, and
       6 nets that got no diode); round 2: 28 diodes, 1 net left (net2010); round 3: 5
       diodes, none left; no marker. The stage then failed its placement check
       (DPL-0033): the diodes' legalization had set the padded masters' padding in the
       session, and 4 cells of the final-session database (_119763_, two clock gates'
       ties and a descriptor SRAM) already stand within it, with and without the diodes
       (checked on the final-session database alone)
   * - 2, flow e71286a (23:53 to 00:16)
     - the same 2 nets and 19 nets over the ratio; round 1: 116 diodes on the 19 nets,
       each with a free site on either side (at most 14.7 um moved); a pass; no net over
       the ratio and no marker; placement check passed

Between the attempts a make in the clone at a commit that also changed flow/eco.tcl (an
input of every ECO session) started the ECO's skew session again, which removed
build/eco_skew.odb before it was stopped. The databases after it were kept, the clone
was moved to e71286a, whose ECO inputs equal b4701e3's, and the later makes were given
``-o build/eco_skew.odb`` so that make rebuilt nothing on account of that file. The
own checks' make inside ``make signoff`` does not take that option: it ran the skew,
shift, fast and typical sessions again from build/route.odb (00:40 to 01:35, beside
sign-off) and wrote an eco_typical.odb of the same content as run full-34's, since the
balance stage's stamp, which holds its checksum, was left as it was and nothing after
it ran again. So the ECO sessions repeat exactly at 14 threads.

Finish (00:16 to 00:17) placed 477,615 fill cells and wrote the GDS and the picture;
views took 8 min.

Sign-off
========

``make signoff RECORD=1 THREADS=14`` (00:25 to 02:03, slowed by the ECO sessions' rerun
above): SIGNOFF FAIL, 27 checks passed. Sign-off's lines that did not pass:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/nets: nothing fails under the pending row muriqui_hfb:antenna:nets: remove the row
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 14 pins over; worst wire10298/A 5.271 ns (at most 1.5), wire10229/A 4.961 ns (at most 1.5)
           fail slew/func/tt_025C_1v80: 7 pins over; worst wire10298/A 3.711 ns (at most 1.5), wire10229/A 3.478 ns (at most 1.5)
           fail slew/func/ff_n40C_1v95: 7 pins over; worst wire10298/A 2.599 ns (at most 1.5), wire10229/A 2.463 ns (at most 1.5)
           (the same three in mode shift)
   FAIL  record       0 of 3 items passed
           fail pending/cell_area_um2: nothing fails under the pending row muriqui_hfb:record:cell_area_um2: remove the row
           fail pending/excepted_endpoints: nothing fails under the pending row muriqui_hfb:record:excepted_endpoints: remove the row
           fail pending/power_mw: nothing fails under the pending row muriqui_hfb:record:power_mw: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL muriqui_hfb (not signed off): 27 passed; failed: antenna, record; open: electrical; not applicable: lock, frozen, levels, faults

Every other check passed: rebuilt (4 of 4, against the views built in this run and
copied to views/), design, size, structure, bench, crossings, coverage, mutants, grid,
equiv, placement, macros, rtl, gatesim, power, parasitics, slack (42 of 42), corners,
lvs, ir, exceptions, clocks, constrained, sdc, routing, drc. Figures (runs/signoff.csv):
setup +0.534 ns, hold +0.052 ns, power 101.34 mW, cell area 1.1425e6 um2, wire
8,567,680 um, 80,182 cells, 59,323 timed and 18,974 excepted endpoints. The antenna and
record failures are the pending rows under which nothing failed any more; the four rows
were removed.

The project's own checks (``make own_checks``, beside sign-off), and two runs made by
hand on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - alignment, xcheck, scan_shift (layout netlist)
     - pass
   * - clock_skew (``scripts/run_clock_skew.sh``, views' SPEF)
     - fails at ss: insertion 5.54 / 5.98 / 5.86 ns (clk_line / clk_mem / clk_ing) and
       6.684 ns at clk_ing_o against 3.5 and 4.0; skew within the domains 0.460 / 0.590
       / 0.530 ns; clk_line -> clk_mem 0.760 ns (mem_up -> g_stream[16].stored_release[0]),
       clk_mem -> clk_line 0.460, clk_line -> clk_ing 0.470; passes at ff (insertion 2.09
       / 2.31 / 2.25 and 2.58 ns, skews 0.17 / 0.31 / 0.26, pairs up to 0.350 ns)
   * - clock_slew
     - pass: worst 0.791 ns at ss, 0.379 ns at ff (clock_trunk_213/A)
   * - sram_slew
     - fails: 5 of 586 SRAM inputs over 0.5 ns at ss, worst 0.560 ns at bank 0's din0[4]
   * - clock_reach
     - fails: 304 clock pins more than 3.4 mm from clk_line, the farthest 3,755 um
       (ingress port_data[90] at the west pins)
   * - bounds, shift_capture, floorplan (utilization 45.4%, keep-out 10.0%), views
     - pass
   * - ``scripts/run_alignment_sdf.sh`` at ff, by hand
     - pass: 2,797 dividing gates within 0.343 ns over 907 clk_line edges and 0.398 ns
       over 189 scan_clk edges (10,785 of 98,733 cells annotated)
   * - ``scripts/run_alignment_sdf.sh`` at ss, by hand
     - fails: the dividing gates rose up to 0.826 ns apart after one clk_line edge and
       0.949 ns after a scan_clk edge, against 0.6 ns, 1,098 errors; every case reads FAIL
   * - ``signoff run --only antenna,record`` with the four rows removed, by hand
     - antenna passes (1 of 1); record has no figure to compare in a run of two checks

The slew misses are on two buf_16 repeaters in the 60 um gap between banks 4 and 5:
wire10298 (x 1,002.8, y 1,411.7 um), whose input net from wire10299 (x 1,261.3, y
1,071.7) is routed 4,707 um long, and wire10229 (x 972.9, y 1,300.2), whose input net from
wire10230 (x 951.7, y 1,564.0) is routed 4,489 um long. The guides of both nets span x 0 to 1,270 um and y 462
to 1,828 um: their global routes run round bank 4 (x 280 to 963 um, y 1,088 to 1,505 um)
by the block's west edge instead of entering the gap from the south. The gap's congestion
was not read.

What this run shows
===================

- One round of the new kind cleared the 19 nets over the antenna ratio in the second
  attempt, at 14 threads; the first attempt, at the same thread count but with other
  diode places, needed three rounds (19, 7, 1, 0), 6 of the 7 after the first round
  being nets that got no diode.
- Setup and hold are met on the extracted layout at every corner in both modes.
- Slew at sign-off is far worse than full-28's (5.271 against 2.103 ns), on two repeater
  nets between banks 4 and 5 that detour about 4 mm.
- The skew across clk_line and clk_mem stays over 0.6 ns at ss from mem_up, and the
  dividing gates' spread with layout delays at ss is over 0.6 ns.
