=============================
Channel trunk (session 8 runs)
=============================

Full-21's routed clock had one late branch: the trunk net from the central channel to a
node beside the keep-out was drawn straight across the north SRAM row, global routing
took it round the row, and it read 1.82 ns of slew at ss. The trunk's wires now follow
paths clear of the macros, their halo and the keep-out (``flow/cts.tcl``, commits
9d68c90 and c92c0c6): an L where one is clear, else a detour through a free column or
row, else a five-leg path round a row's end; the 60 um bank gaps are taken only where no
other path exists. An inverter stands at every second corner and at most 1,200 um apart,
and branches are padded for the clock's sense only; the delay balance evens arrivals.

Each trial below is the tree step and the fast-corner hold step on full-21's placed
database (the same file as full-22's, md5 cff1e2bc), then ``pin_access`` and the
routing stage's global route with its layer settings and parasitics from global
routing, at ss without derates (a trial script, not committed). Arrivals are at the
register clock pins; the root select's two registers are left out of the minimum.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Trunk inverters, deepest branch
     - Tree-stage insertion at ss (ns), clk_mem
     - Worst trunk input slew at global route (ns)
     - clk_mem and clk_ing arrivals at global route (ns)
   * - s8-gr-0
     - full-21's tree (straight wires, every 900 um)
     - 615, 12
     - 5.41
     - 1.83 (clock_trunk_529), 1.40
     - 5.41 to 8.03, 5.41 to 7.96
   * - s8-cts-1
     - paths, inverters at every corner, depth padded to the deepest sibling
     - 740, 24
     - stopped: a trunk cell legalized 6.5 um into a blockage
     - not routed
     - not routed
   * - s8-cts-1b
     - paths, an inverter every second corner and every 900 um, sense padding only;
       narrow gaps cost 300 um
     - 639, 18
     - 6.11
     - 6.32 (a net through the 60 um gap between banks 4 and 5), 1.98
     - 6.52 to 10.71, 7.41 to 10.62
   * - s8-cts-2
     - as s8-cts-1b, every 1,500 um
     - 635, 16
     - 5.97
     - 2.92, 2.33
     - 6.20 to 9.99, 6.36 to 8.60
   * - full-22 tree
     - narrow gaps closed, every 1,200 um (committed)
     - 639, 16
     - 6.23
     - 0.56
     - 6.11 to 6.81, 6.22 to 6.72

Full-22's tree at global route: every SRAM clock pin between 6.11 and 6.74 ns, against
5.41 to 7.79 ns for full-21's. The trunk is deeper than full-21's, so insertion at the
tree stage rose by 0.8 ns, and the specification's 3.5 and 4.0 ns stay missed.

.. image:: cts-channel-trunk.png
   :width: 600
   :alt: full-22's clock tree over the floorplan: macros blue, blockages grey, trunk
         nets red from driver to loads, gates green

The picture (``scripts/clock_tree_picture.py`` on full-22's tree database) draws each
trunk net as straight lines from its driver to its loads, not as routed. The long lines
across the north row are region nets from a leaf node that was moved out of a bank to
the strip north of it.
