=================================================================
Run full-15: the five-session ECO on full-13's routed database
=================================================================

Run full-15 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of commit a39332d,
on a copy of run full-13's build folder without its ECO, fill, views and sign-off
outputs. At a39332d the flow differs from f012269 only in the ECO's scripts and in the
new flow/eco_config.tcl; make compared the content of every earlier stage's inputs, found
them unchanged, and started at the ECO. full-13 had shown that the stages before the ECO
repeat exactly at 8 threads, so this is the ECO that a clean run at a39332d would have
run. It was stopped in its second session's detailed routing, before landing, and
reached no GDS. The head's flow went back to f012269's (58d617f).

What the ECO of a39332d does
============================

Five sessions, each on its own extraction and routed in sessions of its own: hold in
mode shift at ss; slew, capacitance, setup and hold at ss; hold at ff; hold at tt (on the
nominal extraction rules, with the mean of the slow and fast wire fits for new wires);
and a last slew and capacitance repair at ss, with the antenna round after it.
repair_design runs with 20% slew and capacitance margins and a 1,000 um wire limit.
Endpoints that repair_timing -hold leaves under half its 0.05 ns margin get a buf_1 ahead
of their pin, for up to three rounds.

Results
=======

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair
     - After repair (the session's own estimate)
     - Routing passes (markers)
   * - shift
     - setup +8.36 ns, hold -1.59 ns (191 endpoints)
     - repair_timing stopped short (RSZ-0064); one round put a buf_1 ahead of 5 endpoints
       and a second ahead of 1; hold +0.03 ns (full-12: -0.21 ns)
     - first session stopped with DRT-1231, as in full-12; second session
       1,601 / 881 / 763 / 98 / 0
   * - slow
     - setup +0.34 ns, hold -0.44 ns (63 endpoints)
     - 1,514 slew and 115 capacitance violations and 414 long wires found; 1,399 cells
       resized, 548 buffers added; setup +0.41 ns, hold +0.05 ns; 4,560 nets rerouted
       (full-12: 619)
     - 86,009 / 31,121 / 27,006 / 13,984 / 10,390 / 9,229 / 8,109 / 7,351, stopped in
       the ninth pass (full-12's slow session: 7,262 to 0 in seven)

Reading
=======

- The leftover buffers close what repair_timing leaves: the shift session ended at
  +0.03 ns where full-12's stopped at -0.21 ns. On a copy of full-12's ECO database the
  same code took the ff session from -0.01 to +0.04 ns, and a tt session took hold at tt
  from -0.06 to +0.05 ns, each by the session's own extraction (not routed to the end,
  not signed off).
- The slow session's repair ripped up about seven times as many nets as full-12's, and
  detailed routing then started from a nearly whole-die pass and converged slowly. The
  same slow session without the wire limit, on full-15's shift database (a trial
  outside the flow, 6 threads), found the same 1,514 slew and 115 capacitance
  violations, resized 1,399 cells, added 135 buffers (548 with the limit), rerouted
  4,163 nets, and routed them to the end: 37,238 / 9,430 / 7,737 / 1,668 / 756 / 368 /
  120 / 103 / 69 / 9 / 0. So most of the rerouted nets come from the margins' resizing,
  and the wire limit's long-wire buffers made the routing hard. A copy of full-12's ECO
  database had shown that a 400 um limit found 3,437 long wires and cost 0.82 ns of
  setup, and that 1,000 um found 414.
- The next trial keeps the tt and last sessions, the margins and the leftover buffers,
  and leaves the wire limit out; the long met2 nets then need a repair of their own.
