========
Releases
========

Releases and earlier layouts' status, as the README gave them up to ac1890e.

Release 1.2
===========

Version 1.2 is the block as run full-25 built it from a clean clone of 235e34c: RTL
frozen at 83e10ad, flow at 235e34c, views committed at fbae2f4 from the run's own views
stage. It is **not signed off**. The release run (``signoff run
signoff/muriqui_hfb.toml --release -j 4``), started on full-25's build beside ``make
signoff`` with 235e34c's pending list and full-24's committed views, took 55 min and
ended **SIGNOFF FAIL** with 28 checks passed; antenna (on full-24's pending row), rebuilt
and electrical failed, since the release bars allow nothing open (:doc:`full-25`). It
was not repeated with fbae2f4's list and views.
Version 1.1 was run full-24's layout from 604224a, version 1.0 run full-23's from
26925fc. The views handed over, all from full-25's final layout:

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - GDS, DEF and OpenDB
     - ``build/final/muriqui_hfb.{gds,def,odb}``
   * - LEF abstract
     - ``views/muriqui_hfb.lef`` (committed) and ``build/views/``
   * - Liberty at ss, tt and ff
     - ``views/muriqui_hfb_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`` (committed) and ``build/views/``
   * - Netlist
     - ``build/views/muriqui_hfb.v``
   * - SPEF at ss, tt and ff
     - ``build/views/muriqui_hfb_*.spef``
   * - SDC for func and shift
     - ``build/views/func.sdc``, ``build/views/shift.sdc``

Each view is read back by ``make check_views`` (33 of 33 items on full-25), and sign-off's
rebuilt check finds the committed LEF and Liberty views equal to those that full-25
built: ``signoff run --only rebuilt,antenna,electrical`` on full-25's build with fbae2f4's
views and pending list passed rebuilt (4 of 4 items) and antenna (1 of 1), and electrical
stood open on its row (SIGNOFF PARTIAL).

Run full-27's layout
====================

Run full-27's layout, with views committed at 3962820 (LEF and Liberty; sign-off's
rebuilt check passed, 4 of 4 items), was the better of the two before full-28: SIGNOFF
OPEN with electrical alone open, against full-25's SIGNOFF FAIL. No release run
(``signoff run --release``) was made on it, and no version number was given to it; the
other views come from its build folder.

Status with full-27's layout
============================

The design is **not signed off**. The layout was run full-27's (:doc:`full-27`):
a build from a clean clone of d7c464d with an empty build folder, place and tree at 8
threads and the rest at 12, whose ECO ran over two sessions on one machine and build
folder, followed by the touch-up and reroute stages (2a8fb82, 88ec7d3), finish and
views. Its views are committed since 3962820, and that commit's ``make signoff
RECORD=1`` in the same folder, which redid no stage, gave the figures that follow. The RTL was
frozen at 83e10ad. Sign-off ended **SIGNOFF OPEN** (28 checks passed): every check passed but
electrical, which stays open with 3 slew pins at ss on one net (frame_release[38]/D of
ingress and its diode, 1.972 ns; full-25: 69 slew and 6 capacitance misses at ss), on its pending row; drc,
lvs, routing, antenna, rebuilt, slack and clocks pass. Setup and hold pass at every corner in both modes (worst +0.190 ns setup at
ss, +0.056 ns hold at ff). The project's own checks fail on clock insertion at ss, clock
reach and the bound run realign_hold. Each open item was listed in the README and, with its
reason, in ``signoff/pending``. Every figure in this file names its run.

Since full-25 the typical and final ECO sessions search against the slow corner's limit
scaled to their own and upsize drivers (7beebd5, review N8), the ECO allows eight
routing attempts (d7c464d, N10), and the trunk's non-default rule was tried and taken
out again (13e292a, N9). Full-27 showed two faults that these changes exposed: the ECO's
incremental global route laid guides across a bank's corner, so that the typical session
ended with 86 markers (N11), and the final session's repair at ff put in ten buf_1 that
their routed wires loaded with up to 505 fF, two in the memory domain's reset tree
(recovery -3.04 ns at ss, N12). The touch-up stage (the electrical session again at ss
after the final session) and the reroute stage (nets with guides over a macro routed
again, failing on any marker) came in for them.

CI passed on a clean clone of 88ec7d3 with an empty HOME: 6 passed, 0 failed, in
55 min 40 s at 3 threads beside full-27's sign-off (and on 29ceada in 18 min 20 s at 8
threads with the machine to itself). Later commits change views, records and documents.

Status with full-28's layout
============================

The design is **not signed off**. The layout was run full-28's (:doc:`full-28`):
the RTL of b6a4288 and the flow of 6303964, built from a clean clone with an empty build
folder and signed off by one ``make signoff THREADS=12 RECORD=1``, 5 h 33 min in all. Its
sign-off ended **SIGNOFF FAIL** with 27 checks passed: rebuilt failed only because the
committed views were still full-27's (full-28's are committed since a989149, and
sign-off was not run again on them), and electrical stays open on one slew pin at ss
(wire8486/A, 2.103 ns), on its pending row. drc, lvs, routing, antenna, slack (setup
+0.366 ns, hold +0.063 ns), clocks and every function check pass. The project's own
checks pass but for clock_skew (insertion 5.12 / 5.34 / 5.19 ns and clk_ing_o 5.85 ns at
ss, and clk_mem's skew 0.71 ns at ss) and clock_reach (239 pins, 3,737 um); bounds
passes.

b6a4288 mends five defects that simulation at the ports found: a read response that
carried a later read's data under a stall, gate lists of short entries that no frame or
read passed, starts during a re-alignment, DROP_NOCELL where the check order gives
DROP_LIMIT, and OVERRUN counting two frames once (review N1, N3 and N13 to N15). Each has
a port test (tests/ports) that failed on 83e10ad's RTL and passes on b6a4288's.

CI passed on a clean clone of 5c7c4f2 with an empty HOME: 7 passed, 0 failed, in 41 min
beside full-28's ECO. Later commits change views, records and documents.
