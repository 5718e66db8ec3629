=======
full-19
=======

Run full-19 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of 7714a0b, with
full-18's build folder copied up to the clock tree, so that make, finding the inputs of
those stages unchanged, started at routing. Its first ECO session stopped (below); the
clone was brought to e4fae36 and make started again in the same build, where it kept
every stage up to routing and began the ECO anew. 7714a0b reduces met1 and met2 by 0.30 and
0.20 for global routing instead of 0.45 and 0.35. It is the first run of the revised
clock structure past global routing.

Global routing ended without overflow after 26 extra iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            978056        427311           43.69%             0 /  0 /  0
   met2           1002959        404553           40.34%             0 /  0 /  0
   met3            859158        327488           38.12%             0 /  0 /  0
   met4            545103        111285           20.42%             0 /  0 /  0
   Total          3385276       1270637           37.53%             0 /  0 /  0

Repair on global-route parasitics left setup at -0.70 ns (TNS -2.46 ns) and hold at
-1.20 ns at ss; full-13 read -0.30 and -2.70 ns at the same point. Detailed routing then
converged without a marker, and so did each of its two antenna rounds:

::

   markers per pass   110374 60552 56301 11019 1555 236 82 9 9 0
   antenna round 1    78136 25230 21483 6492 1580 451 84 31 29 29 12 12 0
   antenna round 2    28463 9334 7392 2354 658 267 127 57 17 17 0

Global routing had found 3,157 antenna violations, repaired to 11; after detailed routing
1,104 and then 261 nets broke the ratio, and the routing stage's report still lists 50
nets for the ECO's antenna round. Full-13 needed 24 extra iterations of global routing
and 7 passes of detailed routing with the old clock structure.

The first ECO session (hold in mode shift at ss) found 27 endpoints short and took hold
from -1.03 to -0.51 ns with 38 buffers before repair gave up (RSZ-0064), then stopped at its incremental
global route with GRT-0116: the ECO set no layer capacities and did not allow
congestion, unlike the routing stage. e4fae36 gives the ECO the routing stage's
capacities and leaves congestion to detailed routing.

In the second start, the ECO's shift session completed, and its slow session read
-3.49 ns of setup and -0.53 ns of hold at ss on the extracted layout, and -1.08 and +0.06
ns after its repair (the session's estimate), before its routing. When this record was
written the ECO was still running. Its results, GDS, the views and sign-off are not in it.
