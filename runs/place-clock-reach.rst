===================================
Placement: clock pins within 3.4 mm
===================================

The specification keeps every clock pin within about 3.4 mm of the clk_line pin by
Manhattan distance (design review, D6 and E7). ``scripts/clock_reach.tcl`` measures it.
On full-23's final layout 336 pins were over and the farthest, an ingress data register,
was 3,764 um away. The west pins were the cause: they ran from y = 1,834 to 2,035 um at
the west edge, 3,610 to 3,811 um from clk_line, and ingress's port registers sit beside
them.

Two trials started from run full-24's macro or power-grid database (flow files as at 604224a,
with the 200 um descriptor gap and the refitted wire model), placed at 4 threads, built
the tree and ran the routing stage's global route and repairs (flow/route.tcl up to the
guides):

- s10-reach: soft blockages over the north-west corner beyond 3.3 mm of clk_line (20
  strips of 40 um), pins unchanged;
- s10-reach-pins: the same blockages, and the west pins moved south so that they end at
  y = 1,600 um (1,398 to 1,600 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-24 (as committed)
     - s10-reach
     - s10-reach-pins
   * - clock pins over 3.4 mm after the tree, farthest
     - not measured at this stage
     - 8, 3,660 um (port registers and the clk_ing_o gate at the west pins)
     - none, 3,299 um
   * - tree insertion clk_mem / clk_line / clk_ing, clk_ing_o at ss (ns)
     - 5.50 / 5.33 / 5.43, 5.24
     - 5.53 / 5.46 / 5.41
     - 5.40 / 5.32 / 5.26, 5.01
   * - worst setup / TNS after the routing stage's repairs (ns)
     - -0.15 / -0.35
     - -0.88 / -5.25
     - -0.65 / -2.26
   * - worst hold (ns)
     - +0.42
     - +0.44
     - +0.05
   * - detours over 300 um / over 1 mm
     - not counted
     - 138 / 1
     - 108 / 2
   * - slew and capacitance lines over the limits
     - not counted
     - 475
     - 443
   * - global route (um)
     - 10,066,934
     - 10,208,667
     - 10,034,262

Blockages alone leave the port registers at their pins. With the pins moved as well,
every clock pin lies within reach, the floorplan check passes (0 failures), and the
tree is about 0.1 ns shorter, but setup at global route is 0.5 ns worse than full-24's.
That path was not read. The change is not in a routed run.
