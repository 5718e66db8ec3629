=======
full-34
=======

Run full-34 lays out the RTL of 5d5ca36 from an empty build folder, in a clean clone of
main, on an Intel Xeon machine of the kind of runs full-32 and full-33 (15 cores,
47 GiB), at 14 threads throughout. No CI ran beside it. Synthesis to the routing stage
ran at 78ee31e; the ECO and the stages after it at b4701e3, whose only change to the flow
is in the reroute stage (flow/reroute_route.tcl), driven by a script in the build cache
(``make eco``, ``make balance``, ``make closing``, ``make final``, ``make reroute``,
``make finish`` at 14 threads, ``make -j3 views THREADS=4``, then ``signoff run
signoff/muriqui_hfb.toml --record -j 14``).

It was started because ``make signoff`` on 78ee31e, from a clean checkout, failed on
two other machines on sign-off's antenna check (6 nets over the ratio on met3, up to 1,311
against 400) and on three figures of its record check (cell area 1.1425e6 um2 against
1.1034e6 recorded, excepted endpoints 18,974 against 18,380, power 101.34 mW against
98.09 mW). runs/signoff.csv holds run full-28's figures, of b6a4288's RTL. The reroute
stage of 78ee31e made one antenna round after its routing and checked nothing after it;
b4701e3 makes up to four rounds while nets break the rule and logs the count left.

Stages
======

The stages up to the closing session logged the same figures as run full-33 (same RTL,
the same flow up to there, the same thread count).

.. list-table::
   :header-rows: 1

   * - Stage
     - What its log shows
   * - synthesis to the tree (14:37 to 14:59)
     - worst hold slack +0.10 ns after the tree's hold repair
   * - routing (14:59 to 16:17)
     - global route without overflow, 10,594,170 um; 2,180 slew and 111 capacitance misses
       on the placement estimate, then 257 and 52 on the global route; setup -0.44 ns and
       hold +0.11 ns at ss on the global route; antenna violations on the global route
       3,127 to 12; detailed routing to no marker, 8,594,083 um
   * - ECO (16:17 to 17:07)
     - skew: setup -0.84 ns on its extraction, -0.52 ns after, 1,684 nets rerouted, a
       DRT-1231 retry (mem_reset_tree_net_335 and _368), no marker; shift: nothing to
       repair; fast: hold -0.03 ns at ff, 9 hold buffers, +0.05 ns, a DRT-1231 retry
       (mem_reset_tree_net_368), no marker; typical: nothing to repair
   * - balance (17:07 to 17:22)
     - latest registers 5.810 / 6.590 / 6.190 ns (clk_line / clk_mem / clk_ing) at ss; 21
       clkbuf_2 ahead of register clock pins; clock_reset's mem_up at 5.480 ns needs
       0.610 ns and has room for 0.330, so no cell; pairs left over the target up to
       1.110 ns
   * - closing (17:22 to 17:47)
     - setup -0.68 ns at ss on its extraction; the setup repair stopped on RSZ-0074 at
       slot_req and was repeated without buffering; setup +0.58 ns and hold +0.35 ns on
       its estimate; 170 nets rerouted; a DRT-1231 retry (scan_enable_tree_net_778); 19
       markers left
   * - final (17:47 to 19:16)
     - 7 hold buffers at ff; 498 nets over the antenna ratio after the first pass, 1,914
       diodes; 90 nets after the second pass, 304 diodes; a DRT-1231 retry
       (mem_reset_tree_net_315); no marker after the third pass; no antenna count after
       the last round (the session counts only ahead of a round)
   * - reroute (from 19:16)
     - 2 nets with guides over a macro, routed again globally with no guide over a macro
       left; detailed routing (18 min) to no marker; 19 nets over the antenna ratio after
       it; first round 85 diodes, a pass (about 20 min), 6 nets left (the count of the
       run of 78ee31e after its one round); second round 17 diodes, a pass, 5 nets left;
       third round 10 diodes, its pass running at 20:16

The stage was still in its third antenna round when the session had to land (20:20).
Finish, views and sign-off had not run, so the record was not renewed.

What this run shows
===================

- The antenna rounds converge slowly: 19, 6 and 5 nets over the ratio before and after
  the reroute stage's first two rounds. Each round's diodes and detailed-routing pass
  leave new nets over the ratio; why the passes lay such met3 runs was not traced. The
  antenna check stands in ``signoff/pending`` with these figures.
- Time: the final session ended 4 h 39 min after the start of the build, and the
  reroute stage with four rounds takes up to about 1 h 40 min; with finish, views and
  sign-off a build from an empty folder does not reach sign-off within a session's six
  hours on this machine.
- The record (cell area, excepted endpoints, power) stays full-28's until a build of
  5d5ca36's RTL reaches sign-off with ``--record``; its three figures stand in
  ``signoff/pending`` with the figures of the run of 78ee31e.
