=================================
Run full-10: first pass to GDS
=================================

Run full-10 is ``make signoff THREADS=8`` in a clean clone of commit 66ac80c, with the
frozen RTL of b8bd2a4 and the flow of runs full-7 to full-9. The clone was advanced to
later commits while the run went on. Each of those changed only stages that had not run
yet (the ECO, fill and GDS, the views) or files that no stage reads, and make's stamps
compare content, so the stages already built stayed valid. The run went from the routed
database to GDS with ``ECO=0``, for the reason given below. The commits taken in were
71c8323 and cd67dc4 (the view sessions), ce591c7 and 0291015 (the ECO), 45bad74 (``ECO=0``),
08ab2e0 (GDS paths, lockup latches listed), 146d004 (crossing entries) and c14bc3d (the
pending list).

Placement and clock tree
========================

Synthesis counted 78,488 cells, and the floorplan is 3,552.58 x 2,365.96 um at 45.2%
starting utilization. Placement with ideal clocks met setup at ss (clk_line +0.31 ns,
clk_mem +3.56 ns). The tree came out as follows at ss, with estimated parasitics:

.. code-block:: text

   Clock insertion and skew after the balance:
     clk_mem     11321 sinks  insertion 7.250  mean 5.905  skew 1.733
     clk_line     1147 sinks  insertion 5.676  mean 5.567  skew 0.454
     clk_ing      1710 sinks  insertion 8.398  mean 6.008  skew 2.881
   Forwarded clock: 5 delay cells, pin at 8.317 ns for registers up to 7.536 ns

Hold repair inserted 1,131 buffers at ss and 6,844 at ff, and the tree stage ended with
hold +0.10 ns at ff. At ss one path stayed at -1.55 ns into a scan data pin of the
ingress, where the chain runs between registers 2.9 ns apart on the clk_ing tree.

Routing
=======

Global routing after the tree ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            761979        336025           44.10%             0 /  0 /  0
   met2            803607        344840           42.91%             0 /  0 /  0
   met3            859158        359369           41.83%             0 /  0 /  0
   met4            545103        154014           28.25%             0 /  0 /  0
   Total          2969847       1194248           40.21%             0 /  0 /  0

Repair on its
parasitics left setup at -0.07 ns (TNS -0.09 ns) and hold at +0.10 ns. Antenna repair at
global route inserted 14,238 diodes in five rounds.

Detailed routing took 86 minutes including three antenna rounds, each of which reran the
router over the whole block:

.. code-block:: text

   iteration        0       1       2      3    4   5   6 to 24
   violations   77,590  30,123  26,954  3,395  200  45  30

The 30 markers left, and the 120 after the antenna rounds, are all met1 spacing at
x = 2,428.72 um, the keep-out's west edge, where placed cells abut its routing
obstruction. Two nets still break the met2 side-area antenna ratio (483 and 426 against
400).

ECO
===

The ECO's extraction at ss showed what the flow's estimates had hidden: setup WNS
-14.14 ns before repair, 4,680 slew and 407 capacitance misses. repair_design resized
4,462 cells, setup repair brought WNS to -1.75 ns, stuck on the half-cycle path from the
test_mode synchronizer (a clk_line leaf, balanced to about 5.6 ns) into the bypass select
(a falling-edge flop on the root, about 0.8 ns), and hold repair found 307 endpoints.
The incremental global route of the 10,080 touched nets had not ended after 33 minutes
on one thread, so we stopped it and took the routed database to fill and GDS with
``ECO=0``. A second try without repair_design stopped in setup repair with RSZ-0074
(no tree from the global routes for a net). The ECO is open.

GDS and sign-off
================

The first GDS placed the four mirrored banks a macro height too low, which sign-off's
LVS found. finish had passed the SRAM LEFs by relative paths, which KLayout resolves from
the DEF's folder, and it placed the MX banks without their size with a warning only. The
paths are now absolute and the layout script stops on a missing file. Fill, GDS, views
and sign-off were run again.

That first sign-off pass also showed that equiv and placement pass, and that the
structure and crossings checks needed the lockup latches and 15 crossings listed, which
the configuration now does. The gate-level alignment run fails from the random and
all-ones starts after a scan exit (an egress word of kind 0 outside a frame at 34.8 us),
while the other 23 gate-level runs pass. Scan shift fills every flop with random data,
which the RTL bench cannot do because the RTL has no chains, so some register behind the
egress that no reset reaches is the likely cause. It was not traced in this session.

The second pass ended ``SIGNOFF FAIL``. Its lines for the checks that stay open, cut
short:

.. code-block:: text

   OPEN  slack        34 of 42 items passed
         fail setup/func/ss_100C_1v60: -14.143 ns, u_buffer_manager/walk_stream[1]$_DFFE_PN0P_/Q
              to u_buffer_manager/cell_count[141]$_DFFE_PN0P_/D; 3944 of 29013 endpoints miss
         fail hold/func/ss_100C_1v60: -0.90047 ns; 273 of 28937 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.49597 ns; 468 of 28937 endpoints miss
         fail hold/shift/ss_100C_1v60: -8.3784 ns, ing_eop to u_ingress/port_eop$_DFF_PN0_/D
   OPEN  electrical   6 of 19 items passed
         fail slew/func/ss_100C_1v60: 45008 pins over; worst u_buffer_manager/u_bank0/u_macro/wmask0[0] 9.095 ns
         fail capacitance/func/ss_100C_1v60: 4615 pins over; worst _084219_/X 836.4 fF (at most 184)
   OPEN  clocks       4 of 13 items passed
         fail port_skew/func/ss_100C_1v60/clk_ing: 2.4934 ns (at most 1.536)
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/met1: 15 ... at 2428.758 1786.530 um
   PASS  ir  (0.02% drop on VPWR and VGND at 73.1 mW), from its VPWR log:
         Worstcase IR drop: 4.13e-04 V
         Percentage drop  : 0.02 %
   PASS  lvs, drc (SRAM insides not checked, density not checked)

The cause of most of it is in the flow's wire model. Place, tree and route stages
estimated signal wires with the technology LEF's capacitance, about 0.09 fF/um, and
full-10's extraction at ss gives 0.21 fF/um over the 11,316 nets longer than 50 um
(total 717 pF over 3,416 mm). Every repair before routing therefore saw half the load.
The next run sets the layers' resistance and capacitance to the extraction before
placement. Two smaller causes show in the same report: antenna repair put diodes on
clock nets (an ingress register's clock pin reads 4.44 ns of slew behind them), and
the root-select registers hang on the clock ports with no buffer.

The project's own checks on the final netlist and layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/run_alignment.sh``
     - pass: 2 resets and 18 scan exits, clk_mem and clk_ing rise on the same clk_line
       edge each time, no runt pulse
   * - ``scripts/run_xcheck.sh``
     - pass: ing_ready, eg_valid, eg_ctl and clk_ing_o known after reset
   * - ``scripts/run_scan_shift.sh``
     - pass: 8 chains of 1,764 to 1,765 flops, 14,119 scan flops, every bit as shifted in
   * - ``scripts/run_clock_skew.sh``
     - fail: insertion 6.64 / 8.30 / 9.57 ns at ss and 2.38 / 3.05 / 3.80 ns at ff;
       skew up to 4.04 ns within a domain and 3.33 ns across at ss
   * - ``scripts/run_clock_slew.sh``
     - could not run in make signoff (it stopped on the clock port nets); after the fix,
       fail: 133 pins over 1.5 ns at ss and 132 at ff in each mode
   * - floorplan check
     - pass

After the run, the crossing entries and constraints/shift.sdc were changed, and
``signoff run --only crossings,sdc`` on the same layout passed both (crossings 7 of 7,
sdc 21 of 21). The other checks were not run again.
