===============
cts-tight-boxes
===============

A trial of the tree stage and global route on full-22's placed database (md5 cff1e2bc,
the same as full-23's), with ``flow/cts.tcl`` as committed after full-23 was started.
Not yet in a routed run.

Cause
=====

In full-22's tree every half of the H-tree sent its wire to the centre of the area it
was cut from, wherever its gates stood. A half with one gate still went to the middle of
its area, and then to the middle of each smaller half. Bank 6's gate (at 1,828 / 1,463
um, in the gap west of the bank) was reached from the tap at clock_trunk_368 (2,478 /
1,064 um) through twelve more inverters, clock_trunk_547 to 558, whose points alternate
between the south channel (y 1,064 um) and the north edge (y 2,056 um) five times. On
full-22's final layout at ss this branch gives bank 6's clk0 7.37 ns (its gate 7.16 ns),
where the other SRAM clock pins lie between 5.77 and 6.7 ns; it sets clk_mem's insertion
and skew and the hold path at bank 6's din0 (design review, M4).

Change
======

Each half shrinks to the box of its own gates before its wire is drawn, so its wire
goes to its gates' centre and a half with one gate goes straight to it.

Result
======

At the tree stage (its own report, the flow's wire model, no derates, three threads),
against full-22's tree at the same stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-22's tree
     - tight boxes
   * - trunk inverters
     - 639
     - 592
   * - inverters from the root to a gate, at most
     - 16
     - 12
   * - insertion clk_mem / clk_line / clk_ing at ss (ns)
     - 6.23 / 6.19 / 6.18
     - 5.33 / 5.28 / 5.25
   * - skew clk_mem / clk_line / clk_ing at ss (ns)
     - 0.39 / 0.25 / 0.26
     - 0.51 / 0.43 / 0.39
   * - clk_ing_o after the port delay (ns)
     - 6.94
     - 5.91
   * - setup at ss after the tree's repair (ns)
     - -0.80
     - -0.78

At global route (``gr_judge``: the routing stage's layer adjustments, parasitics from
the global route, ss without derates), against the same step on full-22's tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-22's tree
     - tight boxes
   * - overflow, wire
     - 0, 10.19 million um
     - 0, 10.13 million um
   * - clk_mem registers (ns)
     - 6.11 to 6.81
     - 5.10 to 5.87
   * - clk_ing registers (ns)
     - 6.22 to 6.72
     - 5.20 to 5.71
   * - clk_line registers, latest (ns)
     - 6.54
     - 5.72
   * - SRAM clock pins (ns)
     - 6.11 to 6.74
     - 5.22 to 5.61
   * - worst trunk input slew (ns)
     - 0.56
     - 0.64
   * - setup, TNS (ns)
     - -3.42, -415
     - -2.59, -398

Insertion falls by about 0.9 ns in every domain and the SRAM pins come within 0.39 ns
of each other, but insertion stays 1.7 to 1.9 ns over the specification's 3.5 and 4.0
ns at ss, and the registers of clk_mem spread 0.77 ns at global route (0.69 ns before),
over 0.6 ns. The change goes into the next full run.

.. image:: cts-tight-boxes.png
   :width: 600
   :alt: the trial's clock tree over the floorplan: macros blue, blockages grey, trunk
         nets red from driver to loads, gates green

The picture (``scripts/clock_tree_picture.py`` on the trial's tree database) draws each
trunk net as straight lines from its driver to its loads, not as routed.
