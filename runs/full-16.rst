=======
full-16
=======

Run full-16 was ``make signoff THREADS=8 RECORD=1`` in a clean clone of f47a4d0 with an
empty build folder and a HOME of its own: the first whole run of the revised clock
structure (divided clocks from clock gates, gate clones at the leaves, the inverter
H-tree trunk). It was stopped after global routing, before detailed routing, because
global routing ended with overflow.

Synthesis gave 79,190 cells (78,488 before the revision; the and2 of each divided gate
and different mapping). The outline stayed at the frozen 3,552.58 x 2,365.96 um.
Placement with ideal clocks read -3.02 ns on clk_line and -4.57 ns on clk_mem at ss
(full-13: -1.35 and -1.79 ns), on an egress overrun counter and the scheduler's search
tree. The tree step then cloned the gates and built the trunk:

::

   Gate clones: 3198; clk_line gates held open: 34; leaf buffers: 3419
   Trunk: 604 inverters, 12 from the root to the gates (4 to the centre), 77 leaf regions of 1 to 8 groups
   Balance pass 1: target 4.311 ns at the gates, 330 delay cells added
   Clock insertion and skew after the tree:
     clk_mem     11321 sinks  insertion 5.144  mean 4.898  skew 0.477
     clk_line     1149 sinks  insertion 5.136  mean 4.921  skew 0.400
     clk_ing      1709 sinks  insertion 5.111  mean 4.860  skew 0.422
   worst slack max -0.00
   worst slack min 0.10   (after hold repair at ff)

Repair after the tree closed setup at ss on the placed wires. Global routing then needed
all 50 extra iterations and still ended with overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            753953        389199           51.62%             5 /  1 / 563
   met2            803607        405850           50.50%             1 /  3 / 561
   met3            859158        375012           43.65%             7 /  1 / 625
   met4            545103        147141           26.99%             1 /  1 / 183
   Total          2961821       1317202           44.47%            14 /  6 / 1932

Full-13 routed globally with no overflow. The congestion report puts the overflows in
two places. About 900 lie in the west half of the central channel (x 900 to 1,500 um),
where gate control, the configuration registers and ingress now sat beside the buffer
manager: with the west pins moved to the central channel for the clock revision,
placement pulled ingress and the units that talk to it into the channel. About 500 lie
in gcells of no capacity against the keep-out (x 2,400 to 2,700 um, y 1,500 to 1,620
um), on the nets of cells placed on its edge, among them trunk inverters that the flow
had moved out of the keep-out onto its boundary.

The fix (c51f534) puts the west pins back north of the north row, where they were in
full-13, and keeps trunk cells 20 um from every blockage. The west pins had moved to
bring ingress within 3.4 mm of clk_line (design review, D6), which the H-tree no longer
needs. Detailed routing, the ECO, GDS, views and sign-off did not run.
