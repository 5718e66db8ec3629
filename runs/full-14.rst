==========================================================
Run full-14: clock leaves split by span, stopped in routing
==========================================================

Run full-14 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of commit b82f835
(frozen RTL of b8bd2a4), started once and not advanced. It stopped at detailed routing
with ``[ERROR DRT-0352] Input route guides are congested``, so it reached no GDS and no
sign-off. Its clock tree change was reverted afterwards (2c82b2c, a39332d).

What changed since full-12
==========================

- Clock leaves were split not only above 24 sinks but also where the sinks, with the
  leaf's driver, spanned more than 200 um (width plus height). In full-12, 844 register
  clock pins read over the 150 ps slew limit at tt. The project's own timing of
  full-12's final layout with sign-off's tt parasitics found nearly all of them on
  clkbuf_16 leaves of 8 to 16 sinks that placement had spread over 300 to 600 um (the
  registers behind one clock gate), with 0.15 to 0.31 pF of wire.
- The ECO's five sessions (shift, slow, fast, typical, final) of b1139c1 and b82f835;
  the run did not reach them.

Placement and clock tree
========================

Synthesis, floorplan, scan and placement were those of full-12 (same inputs). The tree
step split 384 leaves with 1,107 clkbuf_16, and the balance added 1,664 delay cells
in four passes (full-12: 8 clkbuf_16 and 1,274 delay cells). At ss, with estimated
parasitics:

.. code-block:: text

   Clock insertion and skew after the balance:
     clk_mem     11321 sinks  insertion 7.848  mean 6.357  skew 1.886
     clk_line     1145 sinks  insertion 6.143  mean 6.011  skew 0.464
     clk_ing      1710 sinks  insertion 6.901  mean 6.416  skew 0.938

Timed on the same tree step's database at tt with the placement estimate (a session of
the project's own, not sign-off), clock pins over 150 ps fell from 594 on full-12's
tree to 12, the worst 0.288 ns on the two divider registers on the clk_line root net.
The estimate reads lower than routed parasitics: full-12's tree read 594 there and 844
at sign-off.

Routing
=======

Global routing after the tree ended with overflow on the clock layers, where full-12
had none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            762078        344311           45.18%             0 /  0 /  0
   met2            803607        356874           44.41%             0 /  1 /  1
   met3            859158        370587           43.13%             6 /  1 / 954
   met4            545103        169666           31.13%             1 /  5 / 1080
   Total          2969946       1241438           41.80%             7 /  7 / 2035

Repair left setup at -0.295 ns by the global-route estimate. After antenna repair the
congestion report held 19 tiles, 18 of them vertical and most along the SRAM rows'
pin edges (y = 462 um and 2,015 um), and detailed routing refused the guides
(DRT-0352).

Reading
=======

The span split does what it was for at the leaves, but its 1,107 extra leaf nets were
held to met3 and met4 (the clock layers), which they share with the signals at the
SRAMs' pin edges. A global route of full-14's clock-tree database with the clock layers
widened to met2-met4, and nothing else changed (same layer adjustments, 50 congestion
iterations; a session of the project's own outside the flow), ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            762078        353530           46.39%             0 /  0 /  0
   met2            803607        369244           45.95%             0 /  0 /  0
   met3            859158        366162           42.62%             0 /  0 /  0
   met4            545103        150944           27.69%             0 /  0 /  0
   Total          2969946       1239880           41.75%             0 /  0 /  0

The whole routing stage of f012269, with only the clock layers changed to met2-met4,
then ran on the same database (6 threads): repair left setup at -0.36 ns by the
global-route estimate, and detailed routing reached no marker in nine passes:

.. code-block:: text

   iteration        0       1       2      3    4   5   6   7   8
   violations   81,694  32,193  28,097  3,434  238   4   3   3   0

Its first antenna round found 392 nets (full-12: 385) and was being routed again
(34,990 and 8,460 markers in its first two passes) when the session landed. So the
split can come back together with clock routing on met2 to met4; that layout has not
been through the ECO, extraction or sign-off.
