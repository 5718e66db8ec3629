==================================
Routing: congestion at the north row
==================================

Run full-2 took the 78,472-cell netlist through placement (WNS 0.00 ns at ss with ideal
clocks) and the clock tree (setup +0.02 ns, hold +0.07 ns at ss and +0.09 ns at ff, the
flow's estimates), then stopped in global routing after 50 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            760655        330222           43.41%            14 /  3 / 6843
   met2            803427        361004           44.93%             4 / 24 / 9559
   met3            858743        303188           35.31%            15 /  3 / 5866
   met4            544858        143798           26.39%             2 / 11 / 3753
   Total          2967683       1138212           38.35%            35 / 41 / 26021
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is 38% over the die, so the overflow is local. Summing the congestion report's
overflow in 250 um squares (x to the right, north at the top) puts almost all of it in
four squares at x = 1,000 to 1,500 um and y = 750 to 1,500 um:

.. code-block:: text

   y 1250-1500      0   0   0 123 5537 5583 119   3  84
   y 1000-1250      0 153 427 598 2805 2831  71   5   6
   y  750-1000      0 325 745 348  341   21   0   1  58

That is the north bank row (its banks span y = 1,178 to 1,595) and the channel just south
of it, around banks 4 and 5 and the 60 um gap between them. 6,983 of the 25,152 overflow
units are on gcells of zero capacity, over the banks themselves. The scheduler, gate
control and descriptor macros sit north of the north row, as the plan places them, and
the buffer manager sits in the central channel, so every head load, pick and gate-list
signal has to cross the north row through the gaps between banks. The placement picture
(doc/placement.png) shows the logic split that way.

We did not fix it in this run. The fix is in the floorplan: open a crossing through the
north row wide enough for the scheduler's interface (the bank 5 to 6 channel is 140 um, the
others 60 um), or keep the scheduler and gate control south of the north row with the
descriptor macros and give the buffer manager the channel's east part. Run full-4 repeats the route on full-3's flow with a lower placement density (0.40
against 0.55) and lets global routing end with overflow. Spreading the cells cut the
overflow to less than half, which confirms that it is local, but did not remove it:

.. code-block:: text

   met1            761044        344324           45.24%            12 /  1 / 2416
   met2            803427        372068           46.31%             1 / 11 / 4522
   met3            858743        329029           38.32%            17 /  1 / 2330
   met4            544858        143144           26.27%             2 /  5 / 1327
   Total          2968072       1188565           40.05%            32 / 18 / 10595

Its detailed routing did not finish in this session.

Run full-5 kept the placement density at 0.55 and widened the gaps between the banks of
each row from 60 to 200 um, to give the crossing more tracks. Global routing ended with
more overflow, not less:

.. code-block:: text

   Total          2968485       1195069           40.26%            78 / 77 / 30025

So the width of the gaps is not the cause on its own. Its congestion map was not read in
this session. The next attempt keeps the scheduler and gate control on the same side of
the north row as the buffer manager, and lowers the density as full-4 did.

Runs full-6 and full-7: spread placement and a clear middle channel
====================================================================

The placer had packed the logic to its target density of 0.55 although cells fill only
18% of the free core (GPL-1004), and global placement ran without its routability mode.
Run full-6 placed the same netlist at a density of 0.35 with routability-driven global
placement and judged it by a global route of the placed database (20 extra iterations).
The overflow fell from 26,021 to 7,038, and 6,871 of that was now on gcells of zero
capacity:

.. code-block:: text

   met1            761662        366644           48.14%             4 /  1 / 1921
   met2            803427        377853           47.03%             1 /  4 / 4274
   met3            858743        339704           39.56%             3 /  1 / 96
   met4            544858        122580           22.50%             0 /  3 / 747
   Total          2968690       1206781           40.65%             8 /  9 / 7038

The zero-capacity overflow lay over banks 5 and 6 (y = 1,125 to 1,500 um) and in the
keep-out's south-west corner. Only 438 nets have pins on both sides of the north row,
which the gaps and the outer sides carry with room to spare, so the crossing alone was
not the cause. The nets over bank 6 were short ones between cells placed in the north
row's 140 um middle channel and cells south of the bank (for example a nand2 at
(1,827, 1,379) driving two gates at y = 1,115), and a buffer there drove 16 scheduler
registers on both sides of bank 6. Cells in that channel had taken its tracks. At the
keep-out, bank 7's 32 write-data pins face north into a 20 um strip below the keep-out,
and their nets had been routed through the keep-out's corner.

Run full-7 added a soft blockage over the north row's middle channel and widened the gap
below the keep-out to 60 um, which moves the north row down and leaves a central channel
of 708 um. Global routing of the placed database then ended clean:

.. code-block:: text

   met1            761855        324169           42.55%             0 /  0 /  0
   met2            803711        324250           40.34%             0 /  0 /  0
   met3            858848        315693           36.76%             0 /  0 /  0
   met4            545175        124153           22.77%             0 /  0 /  0
   Total          2969589       1088265           36.65%             0 /  0 /  0

Setup slack at placement stayed positive with ideal clocks (clk_line +0.32 ns, clk_mem
+1.55 ns against +0.39 and +2.19 in full-6). The spread placement lengthens the clock
trees, which the clock tree record covers.

Runs full-8 and full-9: congestion from hold repair
===================================================

Run full-8 (commit 0daa5db) took full-7's floorplan through the clock tree and into
routing. Global routing after the tree and its repairs ended with 14,857 overflow,
12,525 of it in the 125 um squares at the west pins (x below 125 um, y = 1,750 to
2,125 um). Hold repair had inserted 10,228 buffers at the two corners, and 3,209 of them
(buf_1) stood at the west edge on the ing_* inputs, about 22 in series on each:

.. code-block:: text

   0.000    0.000   clock clk_ing_o (rise edge)
   2.395    2.395   clock network delay (propagated)
   0.000    2.395 v input external delay
   0.184    2.610 v hold7390/X (sky130_fd_sc_hd__buf_1)
   ...
   5.441    ^ u_ingress/port_data[5]$_DFF_P_/CLK

The west inputs are timed from clk_ing_o at its pin, which left the tree about 3 ns
before the ingress registers that take them. The rest of the hold buffers lay over the
central channel, on the paths between clk_line registers, held to 3.3 ns of insertion,
and divided-clock registers at about 6 ns. We stopped full-8 in global routing after
antenna repair, which had added 10,632 diodes.

Run full-9 repeated full-8's tree with two changes (section Clock tree in the
specification): the clk_line leaves are balanced to the divided clocks' mean, and delay
cells after the port buffer bring clk_ing_o to the latest of those ingress registers.
Hold repair then found 1,285 endpoints at ss (8,845 before) and inserted 9,454 buffers
at both corners, of which 831 at the west edge. Global routing of the repaired tree,
without its own repair, ended with 2,477 overflow:

.. code-block:: text

   met1            760967        356298           46.82%             7 /  1 / 310
   met2            803711        374906           46.65%             1 / 21 / 669
   met3            858848        339648           39.55%             7 /  1 / 589
   met4            545175        146259           26.83%             2 /  7 / 909
   Total          2968701       1217111           41.00%            17 / 30 / 2477

Of what the report locates, 547 units remained at the west pins and 376 on the gcells
over bank 1 at its write pins. The south row's write pins faced the die edge across a
strip of 12 um, and bank 1's din0 nets, driven from the central channel above the bank,
had to run round it. The next run (full-10) lifts the south row by 30 um and sets the
forwarded clock 0.8 ns after the latest ingress register, since the 5% derates on about
7 ns of clock path still asked for about 0.5 ns of hold delay on each west input.
