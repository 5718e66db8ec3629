=======
full-19
=======

Run full-19 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of 7714a0b, with
full-18's build folder copied up to the clock tree, so that make, finding the inputs of
those stages unchanged, started at routing. Its first ECO session stopped (below); the
clone was brought to e4fae36 and make started again in the same build, where it kept
every stage up to routing and began the ECO anew. 7714a0b reduces met1 and met2 by 0.30 and
0.20 for global routing instead of 0.45 and 0.35. It is the first run of the revised
clock structure past global routing.

Global routing ended without overflow after 26 extra iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            978056        427311           43.69%             0 /  0 /  0
   met2           1002959        404553           40.34%             0 /  0 /  0
   met3            859158        327488           38.12%             0 /  0 /  0
   met4            545103        111285           20.42%             0 /  0 /  0
   Total          3385276       1270637           37.53%             0 /  0 /  0

Repair on global-route parasitics left setup at -0.70 ns (TNS -2.46 ns) and hold at
-1.20 ns at ss; full-13 read -0.30 and -2.70 ns at the same point. Detailed routing then
converged without a marker, and so did each of its two antenna rounds:

::

   markers per pass   110374 60552 56301 11019 1555 236 82 9 9 0
   antenna round 1    78136 25230 21483 6492 1580 451 84 31 29 29 12 12 0
   antenna round 2    28463 9334 7392 2354 658 267 127 57 17 17 0

Global routing had found 3,157 antenna violations, repaired to 11; after detailed routing
1,104 and then 261 nets broke the ratio, and the routing stage's report still lists 50
nets for the ECO's antenna round. Full-13 needed 24 extra iterations of global routing
and 7 passes of detailed routing with the old clock structure.

The first ECO session (hold in mode shift at ss) found 27 endpoints short and took hold
from -1.03 to -0.51 ns with 38 buffers before repair gave up (RSZ-0064), then stopped at its incremental
global route with GRT-0116: the ECO set no layer capacities and did not allow
congestion, unlike the routing stage. e4fae36 gives the ECO the routing stage's
capacities and leaves congestion to detailed routing.

In the second start, the ECO ran its three sessions and its antenna round, and make
went on to fill, GDS, the views, sign-off and the project's own checks. The slow session
read -3.49 ns of setup at ss on the extracted layout and stopped its repair at -1.08 ns
on its own estimate.

Sign-off ended SIGNOFF FAIL with 24 checks passed:

::

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        4 of 4 items passed
   FAIL  crossings    6 of 7 items passed
   FAIL  clocks       13 of 14 items passed
         fail pending/*: nothing fails under the pending row muriqui_hfb:clocks: remove the row
   OPEN  antenna      25 nets break an antenna rule, the worst _030230_ on met3 (ratio 620.38, at most 400.00)
   OPEN  slack        setup/func/ss_100C_1v60: -4.3172 ns, group_best_release[143] to winner_release[1]; 182 of 31505 endpoints
                      hold/func/tt -0.064 ns (7), hold/func/ff -0.070 ns (1), hold/shift/tt -0.017 ns (6)
   OPEN  electrical   slew/func/ss: 640 pins over, worst _098958_/B 9.165 ns; capacitance/func/ss: 42 pins over
   figures: synth_cells=78176 die_area_um2=8.4053e+06 power_mw=100.27 setup_slack_ns=-4.3172 hold_slack_ns=-0.070459

Both failures are the project's configuration, not the layout. The clock-pin slew at tt,
which full-13 missed on 844 pins, now passes, so the pending row must go. The crossing
entry for scan_out named the release scheduler among the units that end scan chains;
in this placement the chains end in gate control, the buffer manager and ingress. Both
are fixed after the run (the pending row removed, the entry's source widened to every
unit).

The project's checks: alignment, four-state, scan shift, shift capture and floorplan
passed; clock skew, clock slew and SRAM slew failed.

::

   corner ss_100C_1v60
   clk_line                 3838     8.080     3.5   0.410     0.6  u_release_scheduler/g_stream[23].u_head_gate/u_cell_7/CLK MISS
   clk_mem                 22622     8.670     4.0   3.710     0.6  u_buffer_manager/time_mem[11]$_DFF_P_/CLK MISS
   clk_ing                  3418     6.940     4.0   1.760     0.6  u_ingress/beat_release[16]$_DFFE_PN0P_/CLK MISS
   clk_ing_o port              1     7.040     4.0                  clk_ing_o MISS
   group  clk_line  registers     1149    5.060    5.470   0.410
   group  clk_mem   registers    11281    5.000    8.670   3.670
   corner ff_n40C_1v95
   clk_line                 3838     3.050     3.5   0.170     0.6
   clk_mem                 22622     3.240     4.0   1.410     0.6  MISS
   clk_ing                  3418     2.620     4.0   0.690     0.6  MISS
   corner ss_100C_1v60 mode func: 27061 clock-tree pins, worst slew 3.235 ns at clock_trunk_322/A
   ss_100C_1v60: 586 SRAM input pins, worst slew 5.844 ns at u_buffer_manager/u_bank5/u_macro/din0[13], 409 over 0.50 ns

Most registers arrive at 5.0 to 5.5 ns at ss, as the tree stage estimated. One trunk net,
clock_trunk_306_net, from (1,232, 1,571) um to loads about 300 um away in the strip
between bank 5's top and the descriptor macros, routed with 1.09 pF of wire (about 5 mm)
and gives 3.2 ns of slew at clock_trunk_322/A; its branch arrives about 3 ns late, which
sets every skew and insertion miss above. The H-tree placed that node in the 65 um strip
between the north bank row and the descriptor macros, at an SRAM row's height, which the
specification's trunk rule forbids and the flow does not yet enforce.

.. figure:: ../doc/layout.png

   Full-19's routed layout.

Setup at ss missed by 4.3 ns on the scheduler's search tree, against +0.33 ns in
full-13; the placement of the revised RTL read -2.28 ns on clk_mem with ideal clocks,
against -1.79 ns. Not traced here: whether the slow trunk branch takes part in the
setup misses, and what put 640 pins over the slew limit.
