=================================
Clock structure at the tree stage
=================================

Runs s6-cts-1 to s6-cts-6 built the clock tree of the revised clock structure (commit
83e10ad: divided clocks from clock gates on the root clock) on one placement of that RTL,
with the flow of f47a4d0 and its forerunners. Each ran only the tree step
(``CTS_STEP=tree``) on the same placed database, so the attempts differ only in the
tree. Figures are the flow's own report at ss with the flow's wire model on placed
wires and without derates: the latest register or SRAM clock pin of each domain, and
the spread within it. clk_ing_o is left out of the skew (specification, section Clock
tree).

Every attempt clones each clock gate into one gate per group of its sinks and puts one
leaf buffer after each gate. An SRAM clock pin is a group of its own, and the ungated
clk_line registers get held-open gate copies. Only the trunk from the root select to the
gates changes.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Trunk
     - Gates
     - Insertion at ss (ns), clk_line / clk_mem / clk_ing
     - Skew at ss (ns), clk_line / clk_mem / clk_ing
   * - full-13
     - one trunk per divided clock and per spread gate (the old structure)
     - 185
     - 6.16 / 9.18 / 8.14
     - 3.76 / 3.13 / 1.94
   * - 1
     - the tree builder's H-tree of clkbuf_16, regions of 8 gates within 100 um;
       leaves of 20 sinks within 80 um
     - 4,689
     - 6.04 / 6.12 / 6.13
     - 0.47 / 0.82 / 0.74
   * - 2
     - as 1, regions of 16 within 160 um, leaves within 120 um, root select locked
     - 3,438
     - 6.26 / 6.38 / 6.39
     - 0.44 / 1.10 / 0.79
   * - 3
     - as 2 with regions of 8 within 100 um and repeaters from the root select to the
       builder's first buffer
     - 3,438
     - 5.93 / 6.27 / 6.05
     - 0.42 / 1.10 / 0.86
   * - 4
     - own H-tree of clkinv_16 over the gates' box, 300 um leaf regions, a region
       inverter per group of up to 12 gates
     - 3,438
     - 5.26 / 5.47 / 5.44
     - 0.91 / 1.65 / 1.10
   * - 5
     - as 4, at most 8 region inverters per leaf, the parity stage on the way to the
       centre, a weaker leaf for SRAM pins
     - 3,438
     - 4.87 / 4.97 / 4.96
     - 0.52 / 1.17 / 0.61
   * - 6
     - as 5, with delay cells ahead of early region inverters (the flow at f47a4d0)
     - 3,438
     - 5.15 / 5.14 / 5.13
     - 0.44 / 0.47 / 0.42

The tree builder's H-tree put seven or eight clkbuf_16 between the root and a region,
about 0.4 ns each at ss, and its first buffer stood in the middle of the die, 1.2 mm from
the root select, which drove that wire alone (1.8 ns up to the first buffer in attempt
1). Locking the root select and adding repeaters left the H-tree itself at about 2.8 ns.
An inverter stage costs about half a buffer's delay, so the own H-tree of attempt 4 took
the mean to 4.9 ns, but a leaf that drove 22 region inverters (1 pF, 0.85 ns) and
sparse branches, whose inverters drive one child instead of two, spread the arrivals
over 1.65 ns. Attempt 5 removed the overloaded leaves, and attempt 6 brought the early
regions to the latest with 294 delay cells, which raised the insertion by 0.2 ns and
took the skew within every domain under 0.5 ns.

.. figure:: cts-structure-1.png

   Attempt 1: the tree builder's trunk (red) and the gate clones (green). Macros are
   blue, blockages grey, and the clk_line pin is the black square on the south edge.

.. figure:: cts-structure-4.png

   Attempt 4: the own H-tree, with trunk cells moved beside the SRAM rows and the
   keep-out.

.. figure:: cts-structure-6.png

   Attempt 6: the same H-tree with delay cells ahead of early regions.

Attempt 6 was then judged with the project's scripts on the hold-repaired database
(``ESTIMATE=1 ODB=.../cts.odb scripts/run_clock_skew.sh`` and ``run_clock_slew.sh``):

::

   corner ss_100C_1v60
   domain                  sinks insertion   limit    skew   limit  latest sink
   clk_line                 4588     5.140     3.5   0.440     0.6  u_egress/g_slot[2].data[102]$_DFF_P_/CLK MISS
   clk_mem                 22622     5.140     4.0   0.480     0.6  u_buffer_manager/g_capture[2].capture[0]$_DFF_P_/CLK MISS
   clk_ing                  3418     5.130     4.0   0.420     0.6  u_ingress/beat_data[112]$_DFF_P_/CLK MISS
   clk_ing_o port              1     5.790     4.0                  clk_ing_o MISS
   clk_line -> clk_mem     16550                     0.320     0.6
   clk_mem -> clk_line      1806                     0.440     0.6
   clk_line -> clk_ing      2588                     0.210     0.6
   corner ff_n40C_1v95
   clk_line                 4588     1.900     3.5   0.150     0.6
   clk_mem                 22622     1.920     4.0   0.210     0.6
   clk_ing                  3418     1.910     4.0   0.160     0.6
   clk_ing_o port              1     2.178     4.0
   CLOCK SKEW PASS: insertion and skew within limits at ff_n40C_1v95
   corner ss_100C_1v60 mode func: 29712 clock-tree pins, worst slew 0.479 ns at clock_trunk_0/A
   corner ss_100C_1v60 mode shift: 29712 clock-tree pins, worst slew 0.479 ns at clock_trunk_0/A
   corner ff_n40C_1v95 mode func: 29712 clock-tree pins, worst slew 0.214 ns at clock_trunk_70/A
   corner ff_n40C_1v95 mode shift: 29712 clock-tree pins, worst slew 0.214 ns at clock_trunk_70/A

Skew within each domain and across the exchanging domains now meets 0.6 ns at both
corners, and insertion meets the limits at ff. At ss the insertion misses by 1.6 ns on
clk_line and 1.1 ns on the divided clocks. Of the 5.1 ns, the root select takes 0.7 ns,
the twelve inverters and the balance delay to the gates about 3.6 ns, and the gate and
leaf 0.5 ns. The first estimate of the structure (specification, section Clock tree)
counted 0.45 ns per mm of trunk and no per-stage cost, and the balance to the latest
region adds what the sparse branches save. The limits were not met after the structure
and five changes to it, so clock insertion stays open with this figure.

The first version of the scripts' estimate mode read 3.23 ns on the same database. It
estimated parasitics while the clocks were still ideal, which leaves clock nets without
wire; the scripts now set propagated clocks first, and the figures above are from the
corrected scripts.

Attempt 5's arrivals at the gates, before the balance, ran from 3.33 ns (a region
inverter with one gate on a sparse branch) to 4.29 ns, and the six latest were region
inverters driving 21 or 22 gates: leaves whose groups were enlarged to keep within eight
region inverters. The balance brings every region to the latest, so those heavy groups
set the insertion of the whole tree.

Attempt 7 allowed a leaf inverter up to 12 region inverters instead of enlarging the
groups (a trial outside the flow). The leaves then carried the load instead, and the
tree read 5.30 / 5.21 / 5.21 ns at ss with 0.56 ns of skew in clk_mem, worse than
attempt 6.

Not tried: splitting the heavy region groups (the latest regions are about 0.4 ns behind
the typical ones), removing the leaf buffer behind gates with few sinks, fewer H-tree
levels with larger leaf regions, wider trunk wires on met3 and met4 (no non-default rule
is applied yet), and a root select nearer the middle of the die.

Trunk placement after full-19
=============================

In run full-19 one trunk inverter, clock_trunk_322, stood in the 65 um strip between
bank 5 and the descriptor macros. Its node of the H-tree fell inside the soft blockage
over that strip, and the flow moved it to the nearest edge of that obstacle, which lay
inside bank 5's halo. The old placement loop handled one obstacle at a time, so the cell
stayed there, and the trunk net into it routed with 1.09 pF round the SRAM pins in the
strip. The late branch set every routed clock figure of full-19.

The flow at 1a837e1 moves a trunk cell to the nearest point on its row or column that
lies outside every obstacle at once, centres the cell on that point (a cell placed by its
corner reached 11 um into an obstacle), and stops the tree step if any trunk cell stands
inside an obstacle after legalization. Attempt 8 (s7-cts-1) ran the tree step of that
flow on full-19's placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Trunk cells inside an obstacle
     - Insertion at ss (ns), clk_line / clk_mem / clk_ing
     - Skew at ss (ns), clk_line / clk_mem / clk_ing
   * - 6 (s6-cts-6, another placement)
     - not checked
     - 5.15 / 5.14 / 5.13
     - 0.44 / 0.47 / 0.42
   * - 8 (s7-cts-1, full-19's placement)
     - 0 of 646
     - 5.23 / 5.36 / 5.26
     - 0.32 / 0.55 / 0.42

The figures are the tree step's own report (the flow's wire model, no derates), with 454
delay cells from the balance. The tree still crosses the north SRAM row in several
places, as the picture shows: the H-tree's wires from the middle channel to the northern
regions pass over the banks, so "never at an SRAM row's height" holds for the trunk cells
but not for all trunk wires.

.. figure:: cts-structure-8.png

   Attempt 8: the H-tree with every trunk cell outside the macros, their halos and the
   blockages.
