=======
full-31
=======

Run full-31 lays out the RTL of 5d5ca36 with the flow of b4565d3: the flow of 71b20c2
with a closing stage after the retouch stage, a setup and hold session at ss (the slow
session's repair) on the retouched database followed by the reroute, so that setup lost
in the electrical sessions' reroutes is repaired before the finish stage (run full-30).
It ran in the clone of run full-30 (49b4185), brought to b4565d3, and its build folder:
the stages from synthesis to routing have the same inputs in both commits, which the
stamps' checksums confirmed (``md5sum -c`` on each stage's stamp), so their databases are
full-30's, and make started at the ECO's skew session. It ran as ``make views
THREADS=12``, from 02:16, on the machine of full-28 (15 cores, AMD EPYC, 47 GiB); once its
views were committed on main, the clone was brought to that commit and ran ``make signoff
THREADS=12 RECORD=1``, so that sign-off's rebuilt check compares the run's own views.

The figures of synthesis, placement, the tree and the routing stage are full-30's
(runs/full-30.rst): 80,192 cells, setup -0.59 ns and hold +0.11 ns after the routing
stage's repair on the estimate, no overflow, no marker, 29 nets over the antenna ratio
left to the ECO.

The run had not finished when its session had to land: it was in the ECO's final session
at the time of this record, and the session's end stops it. Its build folder stays on
this machine, and the ECO's sessions are targets of their own since 0e25d9a, so a later
session can take it on from the session that was running.

ECO
===

Every session up to the typical one gave exactly full-30's figures, which repeats the
ECO at 12 threads (runs/full-30.rst gives them in full).

.. list-table::
   :header-rows: 1

   * - Session
     - What its log shows
   * - skew, clock balance at ss (02:16 to 02:36)
     - 1,414 delay cells; setup -0.93 ns on the extraction, -0.74 ns after the insertion;
       one DRT-1231 stop, then no marker
   * - shift and slow (to 02:46)
     - shift: nothing to repair. slow: 4 endpoints, pins swapped on 4 instances
       (-0.75 to +0.22 ns on the estimate), no hold miss
   * - fast (to 03:39)
     - hold +0.03 to +0.05 ns at ff; antenna rounds on 30, 7 and 2 nets (check_antennas'
       net counts)
   * - electrical (to 04:33)
     - began at setup -0.71 ns; 1,759 slew and 97 capacitance misses on the estimate;
       5,017 nets rerouted with GRT-0115; one DRT-1231 stop; antenna rounds on 73 and
       8 nets
   * - typical (04:33 to 06:41)
     - hold +0.09 ns at tt, no hold miss; slew repair of the nets over on its extracted
       wires, among them the electrical session's detours (_045437_: 882 fF extracted
       against 43 fF on the estimate); 260 nets rerouted. Its second routing attempt
       went from 9,569 markers to 199 after 24 passes, then one antenna round (16 nets)
       and 199 markers left: 151 of them name bank 4's or bank 5's macro, on nets whose
       guides cross the banks, which the reroute stage routes again. 2 h 8 min.
   * - final (from 06:42)
     - hold at ff: 3 endpoints, 1 hold buffer; 18 slew misses, 24 buffers; running at
       the time of this record

Skew across domains after the skew session
==========================================

``scripts/run_clock_skew.sh`` was run outside the flow on the fast session's database
(eco_fast.odb) with the electrical session's extraction at ss (eco_electrical.spef, which
is of that database), in a scratch folder. clk_mem's own skew read 0.600 ns (full-28:
0.71), within the limit, but clk_line -> clk_mem read 0.720 ns against 0.6:

.. code-block:: text

   domain     sinks insertion  skew  latest sink
   clk_line    4104     5.490  0.420 u_egress/g_slot[0].data[10]
   clk_mem    22850     5.930  0.600 u_gate_control/g_admin_entry[13].stored_gates[2]
   clk_ing     3418     5.790  0.570 u_ingress/beat_data[20]
   pairs                         skew  worst pair
   clk_line -> clk_mem  16778   0.720  u_clock_reset/mem_up -> u_gate_control/g_admin_entry[13].stored_gates[2]
   clk_mem -> clk_line   1806   0.410
   clk_line -> clk_ing   2588   0.580

The skew session balances each domain's leaves against the domain's own latest sink and
reads no pair of domains; it moved clk_mem's early leaves later, and clock_reset's
mem_up, a clk_line register at about 5.21 ns that launches into clk_mem's registers,
stayed where it was. The same run at ff stopped, since that database's ff extraction
(eco_fast.spef) is of the slow session's database and lacks a trunk net that the fast
session renamed; it gives no ff figure.

So a layout of this run, finished as the flow of b4565d3 builds it, would still miss the
skew limit across domains. The balance stage (flow/balance.tcl, after the retouch stage)
is the flow's answer: a delay cell ahead of each register clock pin whose partners in
another domain lead it by more than 0.5 ns, within the room that its partners' earliest
arrival and its own domain's latest sink leave.

Trials beside the run
=====================

Each ran in a scratch folder under the build cache, at 3 or 4 threads, beside the run.

- Marker passes of the closing session (flow/eco_route.tcl at b4565d3, ECO_SESSION=closing)
  on the result of run full-30's trial closing session, which had 14 markers, all on
  net10047 with guides across bank 4: a detailed-routing pass on the routed database kept
  the 14 through its 24 iterations, the antenna round (one net) left 30, and the first
  marker pass did not lower them (44 to 46 markers when the trial was stopped). Further
  passes do not mend a net whose guides cross a macro; they cost routing time in the
  closing stage, which the flow keeps for now, since changing flow/eco_route.tcl would
  have restarted this run's ECO.
- The reroute (flow/reroute.sh at b4565d3) on the same database: 13 nets had guides over
  a macro, were routed again globally with no guide left across one, and detailed routing
  went from 208 markers to 0 (exit 0). So the closing stage's reroute mends such markers.
- The balance stage's script (flow/balance.tcl at eaefb34, after one fix of its net
  lookup) on the fast session's database with its own extraction at ss: 23,559 pairs
  across domains, 10 register clock pins led by their partners by more than 0.5 ns, each
  given a clkbuf_2 (clock_reset's ing_up and mem_up, egress's slot_req and seven bits of
  time_base's time_ns), 14 nets rerouted.
