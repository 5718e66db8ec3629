=======
full-21
=======

Run full-21 is one build from a clean clone of d541156 with an empty build folder, at
six threads: ``make route THREADS=6``, then ``make views`` and ``make signoff RECORD=1``
in the same build, each at six threads. d541156 differs from the flow of full-20 only in
the macro positions. The north row stands 110.7 um below the keep-out instead of 62 um,
and the descriptor macros 133.8 um above the north row instead of 65 um, so the strips
that the north row's write pins face are about twice as wide. The central channel
shrinks from 673.7 to 625.4 um. The outline and starting utilization (45.2%) stay.

Placement and tree
==================

With ideal clocks, placement read -3.27 ns on clk_line and -1.73 ns on clk_mem (full-19:
-4.76 and -2.28 ns). The tree step placed 615 trunk inverters, none inside an obstacle,
and balanced the regions with 452 delay cells. Its own report (the flow's wire model, no
derates):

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
     - 5.42
     - 0.37
     - 2.01
     - 0.15
   * - clk_mem
     - 11,321
     - 5.41
     - 0.47
     - 2.01
     - 0.19
   * - clk_ing
     - 1,709
     - 5.35
     - 0.37
     - 1.97
     - 0.13
   * - clk_ing_o (pin)
     - 1
     - 6.07
     -
     - 2.25
     -

Setup repair after the tree reached -0.155 ns at ss (three endpoints on time_base's high
word), and hold repair at ff inserted 169 buffers.

Routing
=======

Global routing took 3 min 38 s and ended without overflow (full-20: 124 after 50 extra
iterations, 13 min 36 s), with 13% less wire demand:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            977738        406996           41.63%             0 /  0 /  0
   met2           1002516        380528           37.96%             0 /  0 /  0
   met3            859298        285700           33.25%             0 /  0 /  0
   met4            545024         93192           17.10%             0 /  0 /  0
   Total          3384576       1166416           34.46%             0 /  0 /  0

Repair on global-route parasitics left setup at -0.877 ns (TNS -7.6 ns, time_base's high
word) and found 48 endpoints short of hold, the worst -0.485 ns, which 73 buffers
closed (full-20: 203 endpoints and -6.99 ns). Detailed routing converged without a marker
in 12 passes, and so did its antenna round:

::

   markers per pass   95215 52020 47775 8050 956 117 58 28 28 4 4 0
   antenna round 1    64724 19480 17231 4170 765 101 28 21 21 0

After detailed routing 518 nets broke the antenna ratio, and 101 after the first round.
The routing stage's second antenna round left 30 nets for the ECO.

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
     - hold -0.80 (22 endpoints)
     - hold +0.05
     - 12 hold buffers
     - a stop on two reset pins without access point (DRT-1231), their nets' wires
       removed, then 4 passes to no marker
   * - slow: slew, setup and hold at ss
     - setup -0.21, hold -0.32
     - setup +0.01, hold +0.05
     - repair_design, repair_timing
     - 7 passes to no marker
   * - fast: hold at ff, then antenna rounds
     - hold -0.24 (149 endpoints)
     - hold -0.00
     - 21 hold buffers, diodes
     - 7 passes; antenna rounds on 55, 13 and 2 nets, each to no marker
   * - final: slew and capacitance at ss
     - setup -0.08; 42 slew and 25 capacitance violations
     - setup -0.08
     - 12 buffers, 20 resized, 51 nets rerouted
     - 7 passes to no marker

The ECO took about 1 h 30 min at six threads, most of it in the fast session's three
antenna rounds (a whole-block detailed route each).

Clock tree on the routed layout
===============================

``scripts/run_clock_skew.sh`` on the final layout with the views' SPEF (the sign-off
extraction rules), times from the clk_line pin:

::

   corner ss_100C_1v60
   domain                  sinks insertion   limit    skew   limit  latest sink
   clk_line                 3770     7.280     3.5   0.420     0.6  u_release_scheduler/g_stream[3].u_head_gate/u_cell_16/CLK MISS
   clk_mem                 22622     7.890     4.0   2.700     0.6  u_release_scheduler/g_stream[24].stored_cell[1]$_DFF_PN0_/CLK MISS
   clk_ing                  3418     7.820     4.0   2.600     0.6  u_ingress/beat_data[99]$_DFF_P_/CLK MISS
   clk_ing_o port              1     7.245     4.0                  clk_ing_o MISS
   group  clk_line  registers     1149    5.330    5.750   0.420
   group  clk_line  clock gates   2620    4.680    7.280   2.600
   group  clk_mem   registers    11281    5.200    7.890   2.690
   group  clk_mem   SRAM pins       20    5.190    7.620   2.430
   group  clk_ing   registers     1709    5.220    7.820   2.600
   corner ff_n40C_1v95
   clk_line                 3770     2.840     3.5   0.180     0.6
   clk_mem                 22622     3.040     4.0   1.130     0.6  MISS
   clk_ing                  3418     3.010     4.0   1.080     0.6  MISS
   clk_ing_o port              1     2.771     4.0

Most registers arrive at 5.2 to 5.75 ns at ss, as at the tree stage, but the gates of
one branch come about 2.3 ns later. ``scripts/run_clock_slew.sh`` names its trunk net:
clock_trunk_529/A reads 1.82 ns of slew at ss, the only clock-tree pin over 1.5 ns. The
net, clock_trunk_355_net, runs from its driver at (2,484, 1,073), just below the north
row, to an H-tree node at (2,409, 1,747) between the high descriptor macro and the
keep-out, and to a node 480 um south. Every trunk cell now stands clear of the macros
and blockages, but this wire must cross the north SRAM row, and it found its way through
a 60 um bank gap and round the keep-out. The rule that the trunk runs only in channels
therefore needs the H-tree's wires, not only its cells, to keep to the channels. Not
tried: snapping the H-tree's northern nodes to the middle channel, and a non-default
rule on the trunk.

SRAM inputs
===========

``scripts/sram_slew.tcl``: 2 of 586 SRAM inputs over 0.5 ns at ss, the worst 0.628 ns at
bank 4's addr0[3] (full-19: 409 over, worst 5.84 ns).

Alignment with layout delays
============================

``scripts/run_alignment_sdf.sh build/final/muriqui_hfb.odb CORNER
build/views/muriqui_hfb_CORNER.spef`` at ss and ff. After every block reset and scan exit,
clk_mem and clk_ing rose on the same clk_line edge (the edge index after the event,
counted in the bench).
Both runs fail. At ss the gates rise 6.02 ns and more after clk_line, past the bench's
6.0 ns window for naming the edge that caused a rise, and clk_ing_o lags clk_ing by more
than 0.6 ns. At ff the gates of one edge spread 1.10 ns, over the 0.6 ns limit. Both
follow from the late branch above. The ff table, shortened:

::

   event                       clk_mem  clk_ing stop/net  result
   reset release                     3        3           FAIL check
   reset at clk_ing_o+0.3            3        3        2  FAIL check
   block reset 0  0.3                2        2        2  FAIL check
   block reset 0  6.1                3        3        2  FAIL check
   block reset 1  0.3                2        2        1  FAIL check
   rst_mem_n 0  0.3                  0        0        1  FAIL check
   rst_ing_n 0 12.5                  1        3        2  FAIL check
   rst_mem_n 2  6.3                  2        2        3  FAIL check
   scan exit  0.3  0.3               4        4           FAIL check
   scan exit  0.3  2.0               5        5           FAIL check
   scan exit  0.3 39.7               5        5           FAIL check
   clock       phases  high min  high max   low min   low max  errors
   clk_mem       2434     6.509     6.509    19.091    19.091       0
   clk_ing       1538     6.507     6.507    44.693    44.693       0
   clk_ing_o     1538     6.422     6.422    44.778    44.778       0
   2520 dividing gates, largest spread 1.097 ns over 907 clk_line edges and 1.108 ns over 189 scan_clk edges
   ALIGNMENT FAIL 1096 errors

"FAIL check" marks every row of a run that has any error. The rst_ing_n rows differ
between the two clocks at both corners and in the runs before the layout. At ss the summary read a largest spread
of 0.389 ns over 907 clk_line edges and 331,699 errors, nearly all from the edge window.

Wire model
==========

``scripts/calibrate_rc.py`` on full-21's final DEF and the views' ss SPEF (27,867 nets
over 50 um, median capacitance error 6.0%, 90th percentile 13.5%):

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, full-21 fit (fF/um)
     - In flow/config.tcl, full-10 fit (fF/um)
     - Resistance, full-21 fit (ohm/um)
     - In flow/config.tcl (ohm/um)
     - Routed length, full-21 (mm)
   * - met1
     - 0.193
     - 0.183
     - 1.667
     - 1.680
     - 2,561
   * - met2
     - 0.189
     - 0.189
     - 1.642
     - 1.647
     - 2,405
   * - met3
     - 0.226
     - 0.218
     - 0.193
     - 0.194
     - 1,843
   * - met4
     - 0.214
     - 0.204
     - 0.187
     - 0.191
     - 600

The capacitances are up to 5% higher than the model's, and the routed wire has moved
from met3 and met4 to met1 and met2. The fit was not written into flow/config.tcl, since
that changes the input of every stage from placement on and would have made full-21's
build differ from a clean checkout of the release commit. The fast-corner fit was not
run.

Sign-off
========

``make signoff THREADS=6 RECORD=1`` on the build, after the views were committed (58fb122)
and the clone brought to that commit; every stage's stamp still matched, so nothing was
built again. runs/signoff.csv is this run's record.

::

   OPEN  antenna      0 of 1 items passed
         fail nets: 4 nets break an antenna rule: _007250_ on met3 at _065414_/B1 (ratio 721.24, at most 400.00),
         net6812 on met3 at u_release_scheduler/g_stream[5].u_head_gate/u_cell_19/GATE (ratio 1227.44, at most 400.00), ...
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 649 pins over; worst ANTENNA_5464/DIODE 8.63 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 17 pins over; worst wire8132/X 282.2 fF (at most 81.49)
   OPEN  slack        37 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.07868 ns, u_time_base/time_high[1]$_DFF_PN0_/Q to u_time_base/time_high[43]$_DFF_PN0_/D; 2 of 31440 endpoints miss
         fail hold/func/tt_025C_1v80: -0.21623 ns, u_buffer_manager/write_addr[1]$_DFFE_PN0P_/Q to u_buffer_manager/u_bank6/u_macro/addr0[1]
         fail hold/func/ff_n40C_1v95: -0.1574 ns, the same path; 5 of 31345 endpoints miss
   FAIL  clocks       12 of 13 items passed
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3953 ns (at most 1.2), u_buffer_manager/next_frame[72][4]$_DFFE_PP_/CLK at 7.37, mean 5.974
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  rebuilt      4 of 4 items passed
   figures: ... synth_cells=78176 die_area_um2=8.4053e+06 power_mw=98.87 setup_slack_ns=-0.07868 hold_slack_ns=-0.21623
   SIGNOFF FAIL muriqui_hfb (not signed off): 26 passed; failed: clocks; open: antenna, slack, electrical; not applicable: frozen, levels, faults, record

clocks failed on an item that the pending list did not name at the run: the port
registers of scan_clk in mode shift spread 1.40 ns at ss, one of them on the late trunk
branch. It is listed now. Setup at ss improved from -4.32 ns (full-19) to -0.079 ns. The
hold misses at tt and ff lie at bank 6's addr0[1], whose SRAM clock pin is on the late
branch, and no ECO session repairs hold at tt. The worst slews are antenna diodes that
the fast session's rounds hung on long nets, ahead of the final repair, which still read
42 slew violations on its own extraction.

The project's own checks: alignment (unit delay on the final netlist), four-state, scan
shift, shift capture and floorplan pass; clock skew, clock slew, SRAM slew and views fail
(views: the Liberty's missing west-port and scan arcs, as on full-19's views).

Release run
===========

``signoff run signoff/muriqui_hfb.toml --release --out build/signoff_release -j 6`` on the
same build, at 58fb122, beside the sign-off run:

::

   SIGNOFF FAIL muriqui_hfb (not signed off): 27 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, levels, faults

Under the release bars an open item fails, so antenna, slack and electrical fail here
with the figures above. Its record check passed, against the runs/signoff.csv that the
sign-off run beside it had just written.
