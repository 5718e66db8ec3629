==============================================================
Reroute stage: nets whose ECO guides cross an SRAM macro
==============================================================

What run full-27's typical session left
=======================================

Run full-27's typical ECO session (flow of d7c464d) ended its routing with 86 markers in
build/reports/route_drc_eco_typical.rpt: 72 shorts and 14 spacing markers, every one on
net8033 or net2679, against bank 5's and bank 4's macros or the power rails over them.
The first routing attempt had stopped with DRT-1231 (reset pins of
g_admin_entry[1].stored_interval[16] in gate control and g_counter[6].count[5] in the
configuration registers); the second attempt went 5,378, 1,049, 853, 146, 80 and then held
at 27 to 29 markers for the last 19 of its 24 iterations, and the two antenna rounds
that followed left 86. The final session found nothing to do with them, and
its routing ended with 68 markers on the same two nets.

Both nets come from the typical session's repair of nets over the limits on their
extracted wires (net8019, 538 fF extracted for 74.5 fF estimated, repaired at scale 5):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
   * - net8033
     - wire8042, buf_16, in the 60 um gap between banks 4 and 5 (x 1,002.8 um, y 1,256.6 um)
     - frame_release[38] of ingress, north of bank 5 (x 1,144.5, y 1,520.5)
   * - net2679
     - wire2688, buf_16, north of bank 5 (x 1,111.8, y 1,515.0)
     - wire8044, buf_16, in the same gap (y 1,311.0)

Each net must cross the bank row through the gap. The session's incremental global
route ended with congestion (GRT-0115) and laid their guides across the banks' corners:
net8033's guides run on met1 from the gap to x 1,069.5 um at y 1,318 um, then on met2 to
met4 up to y 1,545.6 um, all inside bank 5's outline (x from 1,023.04 um, y to
1,505.0 um); net2679's run on met1 and met2 inside bank 4. The macros obstruct met1 and
met2 whole and met3 and met4 nearly so, and the detailed router keeps to its guides, so
it could not finish these nets. On the typical session's database six nets had guides
more than one routing cell (6.9 um) inside a macro; the detailed router had found a
legal path for the other four.

The stage
=========

``make reroute`` (flow/reroute.tcl, flow/reroute_route.tcl, flow/reroute.sh) runs after
the ECO. It finds the nets whose guides reach more than 6.9 um into a macro, removes their
wires, routes them globally on their own (set_nets_to_route, the ECO's layer
capacities, no -allow_congestion, so that an overflow stops the stage), checks that no
guide crosses a macro any more, and routes in detail with the ECO's retry on DRT-1231
and one antenna round. It fails when the router's report holds a marker. With no net
crossing a macro it writes the ECO's database unchanged. The global route of the few
nets sees the macros and the blockages but not the other nets' wires, so the detailed
router has to find their tracks.

Test on the typical session's database (scratch, 3 threads)
===========================================================

``REROUTE_INPUT=eco_typical.odb bash flow/reroute.sh`` at 0664990 with BUILD in a
scratch folder: the six nets were found (net2679, net8032, net8033, net8049, net8105,
net8110); their global route removed its initial overflow in 18 extra iterations and ended
with none (5,706 um), and no guide crossed a macro. Detailed routing went 211, 19, 25, 1,
1 and 0 markers; the antenna round's routing that followed was stopped once the stage had
run on full-27's final database, so this test has no end result of its own.

In run full-27 (12 threads)
===========================

On eco_final.odb the stage found four nets (net2679, net8032, net8033, net8110; the
final session had rerouted net8049 and net8105), routed them globally with no overflow
(6,141 um, 43 extra iterations), and detailed routing went 161, 9, 4 and 0 markers in
3 min 34 s. No net broke the antenna rule, so no round was needed, and the stage wrote
build/reroute.odb 12 min after its start (runs/full-27.rst).

What it does not do
===================

It treats the symptom at the stage after the ECO: the ECO's own incremental global
route still lays such guides, since its repair buffers fill the bank gaps. Putting the
check into the ECO's sessions would change every session's inputs, and no run has done
it. The test of the stage's failure on a marker left is the typical-database test above
only as far as it ran; no input has been seen to make the stage fail.
