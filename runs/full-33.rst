=======
full-33
=======

Run full-33 lays out the RTL of 5d5ca36 from an empty build folder, in a clean clone of
main, on an Intel Xeon machine of the kind of run full-32 (15 cores, 47 GiB), at 14
threads throughout (full-32's stages up to routing ran at 12, so its figures need not
repeat here). No CI ran beside it. Synthesis to the tree ran at bd0019d (06:26 to 06:48);
the routing stage at d8b64da; the ECO and the stages after it at d8b64da, driven by a
script in the build cache (``make eco``, ``make balance``, ``make closing``, ``make
final``, ``make reroute``, ``make finish`` at 14 threads, ``make -j3 views THREADS=4``).

The flow of d8b64da differs from full-32's (dfaba72) in:

- the routing stage repairs slew and capacitance with 30% margins and scan's case
  analysis lifted, on the placement estimate inside an incremental global route, ahead
  of its repair on the global route; it makes no antenna round after detailed routing;
- the ECO's chain is skew, shift, fast and typical; the slow and electrical sessions are
  outside it, since the closing session repeats both after the balance stage;
- a timing repair that stops on RSZ-0074 is repeated after the named net is routed again
  globally, and then without buffering;
- the final session, and the reroute stage when it reroutes no net, make their first
  antenna repair ahead of their first detailed-routing pass; the reroute stage routes
  once more, and fails on what is left, when the final session left markers or antenna
  misses.

First attempt of the routing stage
==================================

The routing stage first ran at 1fd0d29, whose repair with margins ran on the
global-route parasitics. Each repeater that it placed had the global router route the
changed nets again over the whole grid (a stack read in the running process showed
``FastRouteCore::getOverflow2Dmaze`` under ``EstimateParasitics::ensureWireParasitic``
under ``RepairDesign::makeRepeater``), and after 52 min it had printed no progress line;
it was stopped and the stage started again at d8b64da (07:53).

Routing stage
=============

- Global route: no overflow, 10,594,170 um, as in full-30 and full-32.
- Repair with margins on the placement estimate: 2,180 slew and 111 capacitance misses
  found, 2,029 cells resized, 245 buffers in 237 nets. The repair on the global route
  after it: 257 slew and 52 capacitance misses, 56 resized, 337 buffers (about 15 min).
- Setup -0.44 ns (TNS -1.13 ns) and hold +0.11 ns at ss on the global route after the
  timing repair (full-32: -0.59 ns).
- Antenna repair on the global route from 3,127 to 12 violations; detailed routing
  (54 min) to no marker; 487 nets over the antenna ratio after it (full-30: 1,016 before
  its rounds), left to the ECO.
- 07:53 to 09:13, 1 h 20 min (full-32: 3 h 12 min with two antenna rounds and CI
  beside it).

ECO and the stages after it
===========================

.. list-table::
   :header-rows: 1

   * - Session or stage
     - What its log shows
   * - skew (09:13 to 09:38)
     - latest sinks 6.300 / 5.810 / 6.190 ns (clk_mem / clk_line / clk_ing); 1,684 delay
       cells (1,397 clkbuf_2, 265 clkdlybuf4s18_2, 22 clkdlybuf4s25_2); setup -0.84 ns
       on its extraction, -0.52 ns after; first routing attempt stopped on DRT-1231 at
       g_stream[16].stored_release[33] and g_stream[0].stored_release[6] RESET_B, the
       second routed to no marker
   * - shift (to 09:41)
     - nothing to repair
   * - fast (to 09:58)
     - hold -0.03 ns at ff, 9 hold buffers, +0.05 ns; first attempt stopped on DRT-1231
       (g_stream[0].stored_release[6] RESET_B), the second routed to no marker
   * - typical (to 10:02)
     - nothing to repair at tt
   * - balance (10:02 to 10:19)
     - latest registers 5.810 / 6.590 / 6.190 ns (clk_line / clk_mem / clk_ing); 21
       clkbuf_2 ahead of register clock pins (ing_up, slot_req, 19 bits of time_ns);
       clock_reset's mem_up at 5.480 ns needed 0.610 ns and had room for 0.330, so no
       cell fitted; pairs left over the target up to 1.110 ns; no marker
   * - closing (10:19 to 10:48)
     - setup -0.68 ns at ss on its extraction; the setup repair stopped on RSZ-0074 again
       at egress's slot_req ("found route to 1 pins, expected 6"; the balance stage had
       put a clkbuf_2 ahead of that register), and the error that reaches Tcl reads only
       "RSZ-0074", so the net was not found in it and not routed again; the repair
       repeated without buffering resized 1 cell and swapped pins on 4; hold nothing to
       repair; slew repair: 46 nets over the limits on the extraction (up to 1.61 pF
       against 0.29 pF on the estimate), 5 drivers upsized; setup +0.58 ns and hold
       +0.35 ns on its estimate; 170 nets rerouted; first attempt stopped on DRT-1231
       (stored_gates[4] SCE of gate control), the second left 19 markers
   * - final (10:48 to 12:00)
     - hold +0.02 ns at ff, 7 hold buffers, +0.05 ns; the antenna repair ahead of its
       routing put diodes on 498 nets whose wires it kept; 41 nets over the ratio after
       the first pass (16 min), one more round (15 min), 26 markers; then the session
       stopped with "Design has unrouted nets after the ECO", so no database was written.
       The diodes of the repair ahead of the pass are the likely cause (the router keeps
       a net's old wires and does not reach the new pin); it was not traced on the
       database, and d82e11e takes that repair out again

The reroute stage, finish, views and sign-off did not run. Starting the final session
again with the repair taken out would have needed about 3 h to sign-off (final, reroute,
finish, views, sign-off), more than was left of the session, and the session had to land.

What this run shows
===================

- Time: the routing stage took 1 h 20 min and the ECO's four sessions 49 min; the
  closing session began 2 h 26 min after the routing stage (full-32: 5 h 32 min after
  the start of the build). From an empty folder this build would have reached sign-off
  in about 6 h, had the final session not stopped.
- Setup: the closing session read -0.68 ns at ss on its extraction (full-32: -5.22 ns
  after the electrical session), and its repair left +0.58 ns on its estimate. No
  extraction after its routing was read.
- RSZ-0074 stops the closing session's setup repair at slot_req in both runs that had a
  balance stage ahead of it. The Tcl error carries only the code, so the net must be read
  from the log; the mend of 18bb791 finds no net in the error and falls back to a repair
  without buffering at once.
- Skew: clk_mem's latest register read 6.590 ns at ss after the fast session, 0.29 ns
  later than the skew session's reading (6.300 ns), and clock_reset's mem_up, a clk_line
  register at 5.480 ns that launches into every clk_mem register, had room for no delay
  cell: pairs across domains stay up to 1.110 ns apart, against 0.6 ns. This layout
  would have missed the cross-domain skew.
- Markers: the closing session left 19 and the final session 26; only the reroute stage
  would have routed once more.
