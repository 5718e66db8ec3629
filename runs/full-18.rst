=======
full-18
=======

Run full-18 was ``make signoff THREADS=8 RECORD=1`` in a clean clone of 316a914, with
full-17's build folder copied up to placement, so that make, finding the inputs of those
stages unchanged, started at the clock tree. 316a914 allows leaf groups of 24 sinks
within 160 um on a clkbuf_16 and lets clock nets use met2 to met4 from global routing
on. It was stopped after global routing.

::

   Gate clones: 2476; clk_line gates held open: 24; leaf buffers: 2687
   Trunk: 646 inverters, 12 from the root to the gates (4 to the centre), 82 leaf regions of 1 to 8 groups
   Clock insertion and skew after the tree:
     clk_mem     11321 sinks  insertion 5.114  mean 4.864  skew 0.455
     clk_line     1149 sinks  insertion 5.035  mean 4.900  skew 0.305
     clk_ing      1709 sinks  insertion 5.057  mean 4.849  skew 0.415
   Clock insertion and skew after the tree, fast corner:
     clk_mem     11321 sinks  insertion 1.926  mean 1.822  skew 0.215

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            755269        398091           52.71%             4 /  1 / 685
   met2            803607        425350           52.93%             1 /  7 / 1544
   met3            859158        387051           45.05%             4 /  1 / 425
   met4            545103        163710           30.03%             1 /  4 / 129
   Total          2963137       1374202           46.38%            10 / 13 / 2783

A quarter fewer gates and met2 for clock nets left the overflow where it was: 2,201 of
it in gcells of no capacity, mostly vertical, over and beside bank 5, the descriptor
macros and the strip between them (x 1,200 to 2,600 um, y 1,400 to 2,000 um). The
clock tree is therefore not the cause. The placement is: full-17's placement, which
full-18 kept, put the buffer manager's logic north of the north row round the
descriptor macros, while full-13 had it in the central channel beside the scheduler and
egress. Its buses to the eight banks then cross the north row.

.. figure:: full-13-units.png

   Full-13's placement by unit: buffer manager grey, scheduler red, gate control green,
   configuration registers orange, ingress blue, egress purple, SRAMs light blue.

.. figure:: full-17-units.png

   Full-17's placement, which full-18 kept: the buffer manager sits north of the north
   row.

Nothing in the flow held the units where the floorplan plans them; full-13's placement
happened to route. The next change holds the buffer manager's logic (without the bank
and descriptor wrappers) to the central channel by an inclusive region. Detailed
routing, the ECO, GDS, views and sign-off did not run.
