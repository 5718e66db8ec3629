=======
full-37
=======

Run full-37 lays out 5d5ca36's RTL with the retouch stage of eb0bdbf ahead of the finish
stage: run full-35's rerouted database, then the balance stage once more, and twice the
electrical session at ss followed by the reroute stage. It takes run full-36's build
folder (a copy of run full-35's, with full-36's balance step of the retouch stage, whose
flow is the same at eb0bdbf) without full-36's electrical and reroute steps, and runs
``make retouch`` and ``make finish`` at 14 threads, ``make -j3 views THREADS=4``, the
built Liberty views copied to views/ (the LEF came out the same), then ``signoff run
signoff/muriqui_hfb.toml --record -j 14`` with the project's own checks beside it, as
``make signoff RECORD=1`` runs them. Every make was given ``-o build/reroute.odb -o
build/retouch/eco_skew.odb``: the ECO stages up to the reroute stage hold run full-35's
databases (flow b4701e3 to the final session, e71286a's reroute), and later commits
changed their inputs. For the same reason sign-off and the own checks were started by
hand rather than through ``make signoff``, whose own-checks make takes no ``-o`` and
would have built the ECO stages again; the views check ran its two scripts directly.

So the closing session of this layout is still run full-34's, without dc06d48's repair
on RSZ-0074 and without eb0bdbf's blocked channels; a build from an empty folder at
eb0bdbf would run both.

Retouch stage
=============

.. list-table::
   :header-rows: 1

   * - Step
     - What its log and report show
   * - balance (run full-36's, 03:54 to 04:08)
     - arrivals without derate: clk_line's latest register 5.540 ns, clk_mem's 5.980,
       clk_ing's 5.860; mem_up at 5.220 ns, partners 5.390 to 5.980 ns, needs 0.260 ns,
       room 0.320 ns: a clkbuf_2 ahead of it; slot_req (needs 0.060 ns): a clkbuf_2;
       routing to no marker
   * - electrical session, first attempt (aac9ebe), 05:38 to 05:45
     - stopped in legalization (DPL-0036) with every soft blockage blocked: no site within
       reach for a split buffer in the middle channel of the north row (mended in
       eb0bdbf)
   * - electrical session, round 1 (eb0bdbf), 05:45 to 05:59
     - at ss on its extraction: worst setup slack +0.53 ns; the same 16 nets over the
       limits as in full-36; 10 split along their routes (7 routes of 4,464 to 4,740 um
       in 4 pieces, 3 of 2,746 to 3,057 um in 3); 6 on scaled estimates; 2 drivers at the
       top of their family split along their routes; 5 channels blocked in
       legalization, none of the new cells in a channel of at most 100 um (full-36:
       5 of them in the channel between banks 4 and 5); 45 nets rerouted; 32 markers
       after its routing
   * - reroute, round 1, 05:59 to 06:17
     - 6 nets with guides over a macro routed again; a pass; 10 nets over the antenna
       ratio, 11 diodes, none left; 0 markers
   * - electrical session, round 2, 06:17 to 06:30
     - at ss on its extraction: worst setup slack +0.08 ns; 8 nets over the limits
       (net10358, into bank 5's din0[31], 404 fF; _009730_, 183 fF; net4115, 578 fF;
       net2938, 521 fF; _046163_, 373 fF; net10228, net10302, net10296); net4115 and
       net2938 split along their routes (2,767 and 2,691 um, 3 pieces each); 6 on scaled
       estimates; 9 nets rerouted; 0 markers
   * - reroute, round 2, 06:31 to 06:37
     - 1 net with guides over a macro routed again; a pass; no net over the antenna
       ratio; 0 markers

Finish (06:37 to 06:38) and views (06:38 to 06:44).

Two of the splits in each round were made on nets whose guides the repair on scaled
estimates had changed first: the driver upsizing read routes of 21 and 317 um (round 1)
and of 0 um (round 2) for nets that had run 0.9 to 2.9 mm, and put the split buffer
beside the driver or at a point near it. Where the route is shorter than the straight
line, the guides are no longer the net's; this was not mended.

Sign-off
========

``signoff run signoff/muriqui_hfb.toml --record -j 14`` (06:45 to 07:40; the own
checks ended at 07:18): SIGNOFF OPEN, 28 checks passed, electrical open on its pending row,
lock, frozen, levels, faults and record not applicable (lock: the run was made in a clone
outside the project's folder; ``signoff lock`` in the project passed the same day;
record: ``--record`` wrote the 16 figures to runs/signoff.csv). Electrical:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst route_split_110380/A 2.044 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst route_split_110380/A 2.044 ns (at most 1.5)

Every other check passed, among them rebuilt (4 of 4), slack (42 of 42), corners, lvs,
ir, routing, drc, antenna, clocks, equiv and gatesim. Figures (runs/signoff.csv): setup
+0.381 ns, hold +0.052 ns, power 101.38 mW, cell area 1.1441e6 um2, wire 8,573,910 um,
80,182 cells, 59,323 timed and 18,974 excepted endpoints.

The project's own checks beside it (scripts/ci.sh with ``make own_checks``' entries):
8 passed, 3 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - alignment, xcheck, scan_shift, clock_slew (worst 0.792 ns at ss, 0.379 ns at ff),
       bounds, shift_capture, floorplan, views
     - pass
   * - clock_skew (views' SPEF)
     - fails at ss on insertion only: 5.53 / 5.97 / 5.86 ns and 6.678 ns at clk_ing_o;
       skew within the domains 0.460 / 0.580 / 0.530 ns; clk_line -> clk_mem 0.580 ns
       (mem_up -> g_stream[16].stored_release[0]), clk_mem -> clk_line 0.460,
       clk_line -> clk_ing 0.470, clk_ing -> clk_mem 0.400; passes at ff (insertion
       2.09 / 2.31 / 2.25 and 2.58 ns, pairs up to 0.290 ns)
   * - sram_slew
     - fails: 1 of 586 SRAM inputs over 0.5 ns at ss, 1.301 ns at bank 5's din0[31]
   * - clock_reach
     - fails: 304 clock pins more than 3.4 mm from clk_line, the farthest 3,755 um

``scripts/run_alignment_sdf.sh`` was not run on this layout; its clock tree up to the
dividing gates is run full-35's, whose reading at ss was 0.826 ns.

The remaining slew miss: route_split_110380 is a split buffer of net4115 from the second
round, south of bank 5 (x 1,426, y 1,016 um); its input net from wire4124, a buffer in
the channel between banks 4 and 5 (x 1,011, y 1,299 um) from before the retouch stage,
leaves the channel at its north end and runs round bank 5 through the middle channel
(guides x 959 to 1,822 um, y 918 to 1,566 um). The SRAM miss: wire10383, put in by the
second round's repair on a scaled estimate south of bank 5 (x 1,159, y 1,056 um), drives
din0[31] on the bank's north edge (x 1,319, y 1,504 um) through the middle channel (guides
x 1,159 to 1,732 um). Both nets must pass round bank 5, and no round after the second
reads them.

What this run shows
===================

- The retouch stage takes the slew misses at sign-off from 14 pins at ss (5.271 ns,
  full-35) to 1 pin (2.044 ns), none at tt or ff, and the SRAM misses from 5 (0.560 ns)
  to 1 (1.301 ns).
- The balance stage's delay cell at mem_up brings clk_line -> clk_mem to 0.580 ns at ss:
  every skew figure is within 0.6 ns at ss and ff, with 0.02 ns to spare.
- Setup fell from +0.534 to +0.381 ns; hold is unchanged at +0.052 ns.
