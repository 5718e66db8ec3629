=======
full-29
=======

Run full-29 lays out the RTL of 5d5ca36, which mends two defects of gate control (a class
that never closes gets its close at the walk's horizon, and the gate-pass flag takes gate
control's next class_open with a registered close_if_open), with the flow of 71b20c2,
whose ECO begins with a clock skew session and splits long routed nets on drivers at the
top of their family. It is one build from a clean clone of 5d5ca36 with an empty build
folder on the machine of full-28 (15 cores, AMD EPYC, 47 GiB), started as
``make route THREADS=12``. The session ended during the routing stage's repair, which
stopped the run; its build folder was lost with the session, so the figures below are
those that its log showed while it ran, and no database of it was kept.

An earlier version of the gate-pass change (45f9416, head_pass from the whole next
close_ns) was placed in a trial before full-29 and failed timing at placement (clk_mem
-4.35 ns on the path from gate control's time_now to head_pass, 28.5 ns); 5d5ca36
registers close_if_open so that only class_open_next is combinational into head_pass.

Figures seen
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 80,192 cells (full-28: 78,824)
   * - placement
     - setup -1.727 ns on clk_line and -0.401 ns on clk_mem (gate control's walker,
       upcoming_valid to the walk registers), TNS -14.84 ns
   * - tree
     - insertion estimate 5.296 / 5.232 / 5.290 ns (clk_line / clk_mem / clk_ing),
       clk_mem skew estimate 0.517 ns; the repair reached -0.19 ns, but its legalization
       moved cells by up to 195.6 um and left setup at -1.54 ns on time_base's
       time_high carry chain (clk_line); hold +0.10 ns (ss) and +0.25 ns
   * - global route
     - no overflow, 10,594,170 um (full-28: 9,920,067 um)
   * - routing stage repair
     - -0.673 ns WNS, TNS -26.8 ns, 532 violating endpoints on the estimate, still
       iterating when the run stopped (55 min after the start)

The ECO's skew session, the split of long routed nets and the tree stage's re-placement
of trunk cells pushed into an obstacle (all of 71b20c2) were not reached in this run. The
skew session and the split had been tried on full-28's databases before the run: the
skew session at a target of 0.45 ns put in 221 clkbuf_2 (107 leaves would be touched at
0.50 ns), and the split put in split_net8478 for full-28's 2.103 ns net. The tree
stage's trunk re-placement found no cell inside an obstacle in full-29, so that path ran
no repair.

Run full-30 repeats the build on the same RTL and flow (the commits between them change
documents and a test patch only).
