=================================
Run full-10: first pass to GDS
=================================

Run full-10 is ``make signoff THREADS=8`` in a clean clone of commit 66ac80c, with the
frozen RTL of b8bd2a4 and the flow of runs full-7 to full-9. The clone was advanced to
later commits while the run went on. Each of those changed only stages that had not run
yet (the ECO, fill and GDS, the views) or files that no stage reads, and make's stamps
compare content, so the stages already built stayed valid. The run went from the routed
database to GDS with ``ECO=0``, for the reason given below.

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

Global routing after the tree ended without overflow (usage 40.2%). Repair on its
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
