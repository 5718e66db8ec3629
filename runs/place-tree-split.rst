======================================================
Placement: reset and scan-enable leaves within one side
======================================================

Review finding N4: in run full-24 most of sign-off's 168 slew misses at ss were on the
leaves of placement's balanced trees for the domain resets and scan_en. The trees halved
their loads by position only, so a leaf of up to 32 loads could take registers on both
sides of a bank row, and its buffer stood at the group's centre, which detailed placement
moved out of the bank to its nearest edge: scan_enable_tree_1108 (38 loads, 2,707 um)
read 5.45 ns at the SCE pins and ing_reset_tree_409 (21 loads north of the row, driven
from the gap between banks 4 and 5) 3.19 ns. The clock gate clones made it worse: each
clone's SCE pin joins the nearest scan-enable leaf, and 1108 had grown from 32 to 38 loads
across the row.

Change (flow/fanout.tcl, shared by flow/place.tcl and flow/cts.tcl):

- a group with loads on both sides of an SRAM is cut at the SRAM's middle before it is
  halved by position;
- a leaf holds at most 32 loads within 500 um (half the perimeter of their box);
- a buffer whose centre falls in an SRAM goes to the nearest point 10 um outside it;
- after the clock gates are cloned, each scan-enable leaf that no longer fits one leaf
  buffer becomes a branch (buf_16) that drives new leaves.

Trial s11-split
===============

Flow files as in the working tree on top of fdb3717, started from run full-24's
power-grid database (the same synthesis, floorplan, scan chains, macros and pins). Place
and the tree at 8 threads, then the routing stage's global route and repairs
(flow/route.tcl up to the guides) at 6 threads. Figures from the stage logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-24
     - s11-split
   * - buffers in the trees: line / mem / ing resets, scan_en
     - 12 / 340 / 84, 852
     - 14 / 543 / 85, 960
   * - tree nets over 500 um (half perimeter) at placement: all levels; leaves of more
       than 4 loads over 500 / 900 um, and the widest
     - 71; 30 / 8, 1,467 um
     - 30 (branches of 4 loads); 0 / 0, 483 um
   * - scan-enable leaves split after cloning
     - (no split)
     - 137, with 327 new buffers
   * - tree insertion at ss, clk_mem / clk_line / clk_ing (ns); skew over all clocks
     - 5.499 / 5.334 / 5.429; 0.504
     - 5.495 / 5.295 / 5.428; 0.479
   * - worst setup / TNS after the tree stage (ns)
     - -1.25 / -4.84
     - -1.25 / -4.82
   * - worst hold after the hold stage at ff (ns)
     - +0.10
     - +0.10
   * - slew and capacitance lines over the block's 1.5 ns after the routing stage's repairs
     - 404 (trial s10-wide, the same flow as full-24)
     - 23
   * - worst setup / TNS after the routing stage's repairs (ns)
     - -0.18 / -0.27 (s10-wide)
     - -0.10 / -0.12
   * - nets whose guides exceed their pins' box by more than 300 / 1,000 um
     - 218 / 0 (s10-wide)
     - 206 / 0

The 23 lines left are mostly one branch of the scan-enable tree that drives the root
clock gates beside clk_line together with the routing stage's antenna diodes (1.83 ns),
and single data pins up to 1.56 ns; the ECO's electrical session repairs such nets.
Taken into the flow.
