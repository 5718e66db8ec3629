=======
full-17
=======

Run full-17 was ``make signoff THREADS=8 RECORD=1`` in a clean clone of c51f534 with an
empty build folder: full-16's flow with the west pins back north of the north row and
trunk cells kept 20 um from blockages. It was stopped after global routing, which
ended with overflow again.

Placement with ideal clocks read -4.76 ns on clk_line (the egress overrun counter) and
-2.28 ns on clk_mem at ss. The tree step gave:

::

   Gate clones: 3135; clk_line gates held open: 27; leaf buffers: 3349
   Trunk: 661 inverters, 12 from the root to the gates (4 to the centre), 82 leaf regions of 1 to 8 groups
   Balance pass 1: target 4.276 ns at the gates, 406 delay cells added
   Clock insertion and skew after the tree:
     clk_mem     11321 sinks  insertion 5.173  mean 4.872  skew 0.553
     clk_line     1149 sinks  insertion 5.052  mean 4.879  skew 0.355
   worst slack max -1.09   (after the tree's repair at ss)
   Clock insertion and skew after the tree, fast corner:
     clk_mem     11321 sinks  insertion 1.920  mean 1.823  skew 0.215
     clk_line     1149 sinks  insertion 1.884  mean 1.817  skew 0.139
     clk_ing      1709 sinks  insertion 1.892  mean 1.810  skew 0.176

Global routing used all 50 extra iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            753680        398890           52.93%             3 /  1 / 851
   met2            803607        426256           53.04%             1 /  4 / 1407
   met3            859158        388091           45.17%             3 /  1 / 354
   met4            545103        166912           30.62%             1 /  3 / 171
   Total          2961548       1380149           46.60%             8 /  9 / 2783

The central channel no longer overflowed. Of the 2,783 overflows, 2,080 lie in gcells of
no capacity, over and round the descriptor macros north of the north row (x 1,200 to
2,400 um, y 1,500 to 2,000 um), where the scheduler and gate control sit: global routing
gave up detours there and crossed the macros. The clock report shows why the region
filled: the flow made 3,322 gates from 188, each with a leaf buffer, and u_ing_gate alone
gave 153 gates for 570 ingress registers (under 4 each), because leaf groups were held
to 120 um. Every clone also adds its enable and scan-enable wiring, and all of them were
legalized into placed regions after placement.

The fix (316a914) lets a leaf group hold 24 sinks within 160 um on a clkbuf_16, and lets
clock nets use met2 as well as met3 and met4 from global routing on (the trial after
full-14 routed a tree with 1,107 extra leaf nets without overflow that way). Detailed
routing, the ECO, GDS, views and sign-off did not run.
