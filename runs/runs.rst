====
Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 with 5% OCV and the
specified uncertainty; before the clock tree it is with ideal clocks. Cell counts are
from the synthesized netlist, area from the placed database (cells without fill and taps,
macros apart).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-64
     - STREAMS 64
     - synthesis
     - not timed
     -
     -
     -
     -
     - 111,265 cells, 3.51 mm2 with macros
     - :doc:`synth-size`
   * - synth-32-delay
     - STREAMS 32
     - synthesis
     - not timed
     -
     -
     -
     -
     - 78,464 cells, 3.28 mm2 with macros
     - :doc:`synth-size`
   * - synth-32-area
     - STREAMS 32
     - synthesis
     - not timed
     -
     -
     -
     -
     - 55,558 cells, 3.25 mm2 with macros
     - :doc:`synth-size`
   * - place-32-area
     - STREAMS 32
     - placement
     - -7.335 (clk_mem)
     - not kept
     - not run
     - GPL 0.10
     - not run
     - 56,331 cells
     - :doc:`synth-size`
   * - place-1
     - STREAMS 32
     - placement
     - -1.042 (clk_mem)
     - -102.35
     - +0.26
     - GPL 0.0989
     - not run
     - cells 755,508 um2, macros 2,657,733 um2
     - :doc:`place-ing-down`
   * - place-2
     - STREAMS 32
     - placement
     - -1.755 (clk_mem)
     - -343.35
     - +0.26
     - GPL 0.0994
     - not run
     - cells 755,391 um2, macros 2,657,733 um2
     - :doc:`place-ing-down`
   * - cts-dry
     - STREAMS 64 trial
     - clock tree
     - 0.00
     -
     - +0.09 (ff)
     -
     -
     - 71,576 cells
     - :doc:`cts-insertion`
   * - full-2
     - 3a328aa
     - global route (failed)
     - 0.00 placed; +0.02 after the tree
     - 0.00
     - +0.07 ss, +0.09 ff
     - 26,021 (GRT-0116)
     - not reached
     - 78,472 cells, 727,241 um2 at floorplan
     - :doc:`route-congestion`
   * - full-3
     - 56d2478
     - global route (stopped)
     - 0.00 placed; +0.01 after the tree
     - 0.00
     - +0.10 ss, +0.04 ff
     - stopped at extra iteration 38 of 50
     - not reached
     - clock insertion 3.67 / 6.29 / 6.80 ns
     - :doc:`cts-insertion`, :doc:`route-congestion`
   * - full-4
     - 56d2478, density 0.40
     - detailed route (not finished)
     - 0.00 placed
     - 0.00
     - not kept
     - 10,595 (allowed)
     - not reached
     - clock insertion 3.88 / 6.63 / 7.27 ns
     - :doc:`route-congestion`
   * - full-5
     - cf3baff, 200 um bank gaps
     - global route (failed)
     - not kept
     -
     -
     - 30,025 (GRT-0116)
     - not reached
     -
     - :doc:`route-congestion`
   * - full-6
     - bf274a4, density 0.35, routability-driven
     - global route of the placed database
     - +0.391 placed
     - 0.00
     - not run
     - 7,038, of it 6,871 over macros
     - not reached
     - clock insertion 3.95 / 7.10 / 8.32 ns after the tree
     - :doc:`route-congestion`
   * - full-7
     - bf274a4, middle-channel blockage, 60 um keep-out gap
     - global route of the placed database
     - +0.317 placed
     - 0.00
     - not run
     - 0
     - not reached
     - central channel 708 um
     - :doc:`route-congestion`
   * - full-8
     - 0daa5db
     - global route after the tree (stopped)
     - +0.317 placed; +0.23 after the tree
     - 0.00
     - +0.07 ss, +0.10 ff; 10,228 hold buffers
     - 14,857 (allowed)
     - not reached
     - clock insertion 3.54 / 6.95 / 8.42 ns
     - :doc:`route-congestion`, :doc:`cts-insertion`
   * - full-9
     - 0daa5db, clk_line and clk_ing_o balanced (cts.tcl)
     - global route of the tree (judged)
     - +0.04 after the tree
     - 0.00
     - -0.04 ss, +0.09 ff; 9,454 hold buffers
     - 2,477
     - not reached
     - clock insertion 5.56 / 6.96 / 7.36 ns
     - :doc:`route-congestion`, :doc:`cts-insertion`
   * - full-10
     - b8bd2a4 RTL, flow 66ac80c to c14bc3d
     - GDS and whole sign-off (SIGNOFF FAIL), ECO not finished
     - -14.14 (ss, extracted)
     - 2.6e4 (3,944 endpoints)
     - -0.90 ss, -0.50 ff (func); -8.38 (shift)
     - 0 after the tree
     - 120 router markers, 15 in sign-off; 2 antenna nets
     - 78,488 cells; 951,290 um2 of cells in the final layout; 8.405 mm2 die
     - :doc:`full-10`
   * - full-11
     - b8bd2a4 RTL, flow 23025ea to f863823
     - GDS and whole sign-off (SIGNOFF FAIL, then a second pass), ECO stopped in routing
     - -0.11 (ss, extracted)
     - -0.43 (6 endpoints)
     - -1.09 ss, -0.49 ff (func); -1.43 (shift)
     - 0 after the tree
     - 0 router markers, 1 npc.2 in sign-off; 6 antenna nets
     - 78,488 cells; 1,052,620 um2 of cells in the final layout; 8.405 mm2 die
     - :doc:`full-11`
   * - full-12
     - b8bd2a4 RTL, flow e8854e2 to 4d06374
     - GDS after the ECO and whole sign-off (SIGNOFF FAIL on one stale pending row, then a second pass)
     - +0.33 (ss, extracted)
     - 0
     - met at ss in both modes; -0.060 tt and -0.032 ff (both modes)
     - 0 after the tree
     - 0 router markers, DRC clean in sign-off; 2 antenna nets
     - 78,488 cells; 1,074,810 um2 of cells in the final layout; 8.405 mm2 die
     - :doc:`full-12`
   * - full-13
     - b8bd2a4 RTL, flow f012269 (one uninterrupted make signoff from a clean clone)
     - GDS after the ECO and whole sign-off (SIGNOFF OPEN, 24 passed); the same layout as full-12
     - +0.33 (ss, extracted)
     - 0
     - met at ss in both modes; -0.060 tt and -0.032 ff (both modes)
     - 0 after the tree
     - 0 router markers, DRC clean in sign-off; 2 antenna nets
     - 78,488 cells; the final DEF byte-identical to full-12's
     - :doc:`full-13`
   * - full-14
     - b8bd2a4 RTL, flow b82f835 (clean clone)
     - stopped at detailed routing (DRT-0352, congested guides)
     - -0.30 (global-route estimate)
     -
     -
     - 2,035 on met3 and met4 after the tree
     - not routed
     - 78,488 cells; 1,107 more clkbuf_16 at the leaves
     - :doc:`full-14`
   * - full-15
     - b8bd2a4 RTL, flow a39332d (five-session ECO) on full-13's routed database
     - ECO, stopped in the second session's detailed routing
     - +0.41 (slow session's estimate)
     -
     - +0.03 ss shift, +0.05 ss func (sessions' estimates)
     - 0 after the tree (full-13's)
     - 7,351 markers after eight passes when stopped
     - 4,560 nets rerouted by the slow session
     - :doc:`full-15`
   * - s6-cts-1 to 6
     - 83e10ad (clock revision)
     - clock tree of one placement, six trunks
     - -0.00 after the tree's repair (attempt 6)
     -
     - +0.10 ff after the tree
     -
     -
     - 3,438 gates after cloning; insertion 5.14 ns at ss, skew under 0.5 ns
     - :doc:`cts-structure`
   * - full-16
     - 83e10ad (clock revision), flow f47a4d0
     - global route, stopped with overflow
     - -3.02 / -4.57 placed (clk_line / clk_mem), -0.00 after the tree
     -
     - +0.10 ff after the tree
     - 1,932 after global route
     - not routed
     - 79,190 cells at synthesis; 3,198 gate clones, 604 trunk inverters
     - :doc:`full-16`
   * - full-17
     - 83e10ad, flow c51f534
     - global route, stopped with overflow
     - -4.76 / -2.28 placed, -1.09 after the tree
     -
     - +0.10 ff after the tree
     - 2,783 after global route (2,080 in gcells of no capacity)
     - not routed
     - 3,322 gates after cloning, 661 trunk inverters
     - :doc:`full-17`
   * - full-18
     - 83e10ad, flow 316a914 from full-17's placement
     - global route, stopped with overflow
     - -0.31 after the tree
     -
     - +0.10 ff after the tree
     - 2,783 after global route (2,201 in gcells of no capacity)
     - not routed
     - 2,700 gates after cloning, 646 trunk inverters
     - :doc:`full-18`
   * - full-19
     - 83e10ad, flow 7714a0b then e4fae36, from full-18's clock tree
     - sign-off: SIGNOFF FAIL, 24 passed (two configuration failures, fixed after)
     - -4.32 at ss, extracted
     -
     - -0.064 tt, -0.070 ff
     - 0 after global route
     - no marker; DRC and LVS pass
     - 100.27 mW; 25 antenna nets; one trunk net with 1.09 pF
     - :doc:`full-19`
   * - full-20
     - 83e10ad, flow 1a837e1 (8ab5eef from the ECO on), clean clone
     - global route and its repair; stopped in hold repair
     - -1.33 at ss, global route
     -
     - -6.48 at ss, global route, still repairing
     - 124 after global route
     - not routed
     - strips of 62 and 65 um at the north row's write pins overflowed
     - :doc:`full-20`
   * - full-21
     - 83e10ad, flow d541156, clean clone; views committed at 58fb122
     - sign-off and the release run
     - +0.01 at ss, the ECO's slow session on its extraction
     -
     - +0.05 ss, -0.00 ff (ECO estimates)
     - 0 after global route
     - no marker after routing and every ECO session
     - 4 antenna nets; one trunk wire 1.82 ns slew; SRAM inputs 2 over 0.5 ns
     - :doc:`full-21`
   * - s8 trials
     - 83e10ad, trunk trials on full-21's placement
     - tree step, hold step and global route
     - not timed
     -
     -
     -
     -
     - worst trunk slew at global route from 6.32 to 0.56 ns
     - :doc:`cts-channel`
   * - full-22
     - 83e10ad, flow e7d068b, clean clone brought forward; views committed at 5ae6e45
     - sign-off and the release run
     - -0.022 at sign-off
     -
     - -0.011 tt, -0.005 ff at sign-off
     - 0 after global route; one gcell over by one track after repair
     - no marker after routing and every ECO session
     - antenna clean; 149 slew pins; skew within clk_mem 1.37 ns at ss
     - :doc:`full-22`
   * - s9 trials
     - 83e10ad, ECO and tree trials on full-22's databases
     - ECO repair steps, incremental global route, tree step and global route
     - +0.08 after the slow session with a 0.05 ns margin (ECO estimate)
     -
     - tt: 3 endpoints repaired with 3 buffers
     - 0 at global route with tight H-tree boxes
     - not routed
     - slew session at 30%: 1,558 misses on the estimate (680 at 20%); rerouting 24 detoured nets gave the same detours; SRAM clock pins 5.22 to 5.61 ns at global route (6.11 to 6.74)
     - :doc:`cts-tight-boxes`
   * - full-23
     - 83e10ad, flow 26925fc, one uninterrupted build from a clean clone; views committed at b7fe46e
     - sign-off and the release run
     - +0.014 at sign-off
     -
     - +0.051 at sign-off, every corner and mode
     - 0 after global route; one gcell over by one track after repair
     - no marker after routing and every ECO session
     - antenna clean; 213 slew pins; skew within clk_mem 1.40 ns at ss; 5 SRAM inputs over 0.5 ns
     - :doc:`full-23`
   * - s10-base, s10-wide, s10-wide-strip
     - 83e10ad, full-23's synthesis, tight H-tree boxes
     - routing stage's global route and repairs
     - -1.06 / -0.18 / -0.47 after the routing stage's repairs
     - -6.24 / -0.27 / -1.67
     - +0.37 / +0.33 / +0.05
     - 0
     - not routed
     - descriptor gap 130 / 200 / 200 um with a blockage over the strip under the keep-out; detours over 1 mm 2 / 0 / 5
     - :doc:`place-descriptor-gap`
   * - wire-model-fit
     - full-23's final layout
     - extraction fit
     -
     -
     -
     -
     -
     - capacitance 1 to 6% above full-10's fit per layer; taken into the flow at 604224a
     - :doc:`wire-model-fit`
   * - full-24
     - 83e10ad, flow 604224a, one uninterrupted build from a clean clone; views committed at 0967679
     - sign-off and the release run
     - +0.608 at sign-off
     -
     - +0.019 at sign-off, every corner and mode
     - 0 after global route
     - no marker after routing and every ECO session
     - 2 nets over the antenna ratio; 168 slew pins; every skew within 0.6 ns; insertion 5.75 ns at ss; alignment with layout delays passes
     - :doc:`full-24`
   * - s10-reach, s10-reach-pins
     - 83e10ad, full-24's databases
     - routing stage's global route and repairs
     - -0.88 / -0.65 after the routing stage's repairs
     - -5.25 / -2.26
     - +0.44 / +0.05
     - 0
     - not routed
     - blockages beyond 3.3 mm of clk_line, then also the west pins moved south: 8 / 0 clock pins beyond 3.4 mm
     - :doc:`place-clock-reach`
   * - s11-split
     - 83e10ad, full-24's grid database, flow 349fb83
     - tree stage, routing stage's global route and repairs
     - -0.10 after the routing stage's repairs
     - -0.12
     - +0.37
     - 0
     - not routed
     - reset and scan-enable leaves on one side of every SRAM: 23 slew and capacitance lines against 404
     - :doc:`place-tree-split`
   * - s11-eco-routed
     - 83e10ad, full-24's database after its fast session, flow 235e34c
     - electrical ECO session, extraction at ss
     - +0.61 extracted
     -
     - +0.41 extracted
     -
     - ECO routing
     - 80 slew and 3 capacitance lines at ss against full-24's 172 and 5
     - :doc:`eco-routed-repair`
   * - full-25
     - 83e10ad, flow 235e34c, one uninterrupted build from a clean clone; views committed at fbae2f4
     - sign-off and the release run
     - +0.190 at sign-off
     -
     - +0.051 at sign-off, every corner and mode
     - 0 after global route
     - no marker after routing and every ECO session
     - no net over the antenna ratio; 69 slew and 6 capacitance pins at ss; every skew within 0.6 ns; insertion 5.66 ns at ss; SRAM inputs within 0.5 ns
     - :doc:`full-25`
   * - s12-trunk-ndr
     - 83e10ad, full-25's tree database, flow 62ee998 with and without the trunk rule
     - routing stage's global route and repairs
     - -0.14 with the rule (-0.10 without)
     - -0.37 (-0.12)
     - +0.41 (+0.37)
     - 0 both
     - not routed
     - latest clk_line arrival 5.83 ns with the rule against 6.15 ns, on the global-route estimate
     - :doc:`route-trunk-ndr`
   * - s12-eco-corner
     - 83e10ad, full-25's electrical-session database, flow 62ee998 with the corner-scaled search
     - typical and final ECO sessions
     - +0.20 extracted
     -
     - +0.41 extracted
     -
     - ECO routing
     - 31 / 4 slew and capacitance lines at ss after typical, 32 / 5 after final (full-25: 69 / 6)
     - :doc:`eco-corner-search`
   * - s12-eco-upsize
     - as s12-eco-corner, with the upsizing
     - typical ECO session
     - +0.20 extracted
     -
     - +0.41 extracted
     -
     - ECO routing
     - 30 / 4 lines at ss, 7 nets
     - :doc:`eco-corner-search`
   * - s12-eco-factor
     - as s12-eco-upsize, factor 0.5 at tt
     - typical ECO session
     - +0.15 extracted
     -
     - +0.41 extracted
     -
     - ECO routing
     - 13 / 0 lines at ss, 5 nets, worst 2.16 ns; taken at 7beebd5
     - :doc:`eco-corner-search`
   * - s12-eco-spef
     - 83e10ad, full-25's fast-session database, flow 62ee998 with a first repair on the SPEF
     - electrical ECO session
     - not read
     -
     - not read
     -
     - ECO routing
     - 13 nets over the limits at ss, worst 2.78 ns behind a clkbuf_1 it made; not taken
     - :doc:`eco-spef-first`
   * - full-26
     - 83e10ad, full-25's files to the tree, routing at 93db311 (trunk rule), ECO at 7beebd5
     - ECO electrical session; stopped when the machine was shut down
     - -0.14 at global route
     - -0.37
     - +0.41 at global route
     - 0 after global route
     - no marker after routing
     - skew within clk_mem 0.72 ns at ss on the routed database; 37 trunk drivers partially unannotated after the fast session
     - :doc:`full-26`
   * - full-35
     - 5d5ca36, full-34's build folder to the end of the final session (flow b4701e3), then the reroute stage on with flow e71286a (a diode beside every gate of each net over the antenna ratio), 14 threads
     - sign-off (SIGNOFF FAIL only on four pending rows under which nothing failed any more; electrical open)
     - +0.534 at sign-off, both modes
     - not read
     - +0.052 at sign-off, every corner
     - none on the reroute stage's global route of its 2 nets
     - 0 markers; antenna 19 nets over the ratio, 0 after one round (116 diodes); drc, lvs and routing pass
     - 14 slew pins at ss (5.271 ns); clk_line to clk_mem 0.760 ns at ss; dividing gates 0.826 ns apart at ss with layout delays
     - :doc:`full-35`
   * - full-36
     - 5d5ca36, full-35's build folder to the reroute stage, then the retouch stage of 57d61ad to dbec8a2 (balance once more, one electrical session and reroute), 14 threads
     - views; sign-off stopped in its first minutes
     - not read
     - not read
     - not read
     - 7 nets with guides over a macro after the electrical session, none after the reroute
     - 0 markers; 5 nets over the antenna ratio, 0 after one round (6 diodes)
     - 15 pins over their slew limits at ss on the views' SPEF (bank 5's din0[31] 1.87 ns, wire10364/A 2.04 ns), none of full-35's 14
     - :doc:`full-36`
   * - full-37
     - 5d5ca36, full-35's build folder to the reroute stage and full-36's balance step, then the retouch stage of eb0bdbf (two rounds of the electrical session and reroute, narrow channels blocked in legalization), 14 threads
     - sign-off (SIGNOFF OPEN, 28 passed, electrical open)
     - +0.381 at sign-off, both modes
     - not read
     - +0.052 at sign-off, every corner
     - 6 and 1 nets with guides over a macro, none after the reroutes
     - 0 markers; antenna 10 nets over the ratio, 0 after one round (11 diodes), then none; drc, lvs and routing pass
     - 1 slew pin at ss (2.044 ns); 1 SRAM input at 1.301 ns; every skew within 0.6 ns at ss and ff (clk_line to clk_mem 0.580 ns)
     - :doc:`full-37`
   * - closing-rsz
     - 5d5ca36, full-34's balanced database and the closing session's extraction, the closing session's repair only, 6 threads, scratch folder
     - the closing session's setup and hold repair
     - -0.68 at ss on the extraction; +0.333 on the repair's estimate after it
     - not read
     - not read
     -
     -
     - RSZ-0074 at slot_req twice (before and after its global reroute); with the net held, the repair with buffering completed (1 sizing, 4 pin swaps)
     - :doc:`closing-rsz`
   * - antenna-rounds
     - 5d5ca36, full-34's final-session database, one antenna round and one routing pass in each of two cases, 8 and 6 threads, scratch folders
     - one detailed-routing pass after each case's diodes
     - not read
     -
     - not read
     -
     - 0 markers in both; antenna 19 nets over the ratio before, 5 after the round of b4701e3 (repair_antennas, 85 diodes), 0 after a diode beside every gate of the 19 nets (116 diodes)
     - 4 of the 5 left were over at gates other than those that got diodes
     - :doc:`antenna-rounds`
   * - full-34
     - 5d5ca36, flow b4701e3 (up to four antenna rounds in the reroute stage), one build from a clean clone with an empty folder, 14 threads
     - reroute stage's third antenna round when the session had to land
     - -0.68 at ss at the start of the closing session; +0.58 on its estimate after it
     - not read
     - +0.05 at ff in the final session
     - 0 after global route
     - 0 after the routing stage, 19 after the closing session, 0 after the final session and after the reroute stage's routing; antenna 19, 6, 5 nets over the ratio before and after two rounds
     - balance stage: 21 delay cells; pairs across domains up to 1.110 ns apart at ss
     - :doc:`full-34`
   * - full-33
     - 5d5ca36, flow d8b64da (margins at the routing stage, four ECO sessions), one build from a clean clone with an empty folder, 14 threads
     - ECO's final session, which stopped with unrouted nets after its antenna repair ahead of routing
     - -0.68 at ss at the start of the closing session; +0.58 on its estimate after it
     - not read
     - +0.05 at ff in the final session
     - 0 after global route
     - 0 after the routing stage, 19 after the closing session, 26 after the final session
     - balance stage: 21 delay cells; pairs across domains up to 1.110 ns apart at ss
     - :doc:`full-33`
   * - full-32
     - 5d5ca36, flow dfaba72 (shorter ECO order), one build from a clean clone with an empty folder on an Intel Xeon machine of the same kind
     - ECO's final session when its session had to land; the session's end stops it and its folder
     - -5.22 at ss at the start of the closing session; its setup repair stopped on RSZ-0074
     - not read
     - +0.24 at ss in the closing session
     - 0 after global route
     - 34 markers after the electrical session, 41 after the balance stage
     - balance stage: 8 delay cells across domains; see the record for skew
     - :doc:`full-32`
   * - full-31
     - 5d5ca36, flow b4565d3 (closing stage), in full-30's clone and build folder: stages to routing taken from it (same inputs)
     - ECO's final session when its session had to land; the session's end stops it, its folder stays
     - -0.71 at ss at the start of the electrical session (as full-30)
     - not read
     - +0.04 at ff in the final session
     - 0 after global route
     - 199 markers after the typical session, on nets whose guides cross banks 4 and 5
     - clk_mem's own skew 0.600 ns and clk_line -> clk_mem 0.720 ns at ss on the fast session's database
     - :doc:`full-31`
   * - full-30
     - 5d5ca36, flow 71b20c2, one build from a clean clone of 49b4185 with an empty folder
     - ECO's typical session; stopped when the session had to land; its stages up to routing served full-31
     - -3.01 at ss on the electrical session's routed result, extracted outside the flow (the ECO's slow session: -0.75 to +0.217 by pin swaps)
     - -8.71
     - +0.09 at tt in the typical session
     - 0 after global route
     - no marker after the skew, slow, fast and electrical sessions
     - 80,192 cells; 1,414 skew delay cells; two rerouted nets of about 1 pF for pins 200 um apart
     - :doc:`full-30`
   * - full-29
     - 5d5ca36, flow 71b20c2, one build from a clean clone with an empty folder
     - routing stage's repair; stopped when the session ended, build folder lost
     - -0.673 on the estimate during the routing stage's repair (placement -1.727)
     - -26.8
     - +0.10 after the tree stage
     - 0 after global route
     - not reached
     - 80,192 cells; tree's clk_mem skew estimate 0.517 ns
     - :doc:`full-29`
   * - full-28
     - b6a4288, flow 6303964, one build from a clean clone with an empty folder, to sign-off in one command
     - sign-off: SIGNOFF FAIL, 27 passed, rebuilt failed on full-27's committed views, electrical open
     - +0.366 at sign-off
     -
     - +0.063 at sign-off, every corner and mode
     - 0 after global route
     - no marker after any ECO session; reroute and retouch found nothing to do; drc, lvs and routing pass
     - electrical 1 slew pin at ss (2.103 ns); own checks 9 of 11, clock insertion and skew (clk_mem 0.71 ns at ss) and reach open
     - :doc:`full-28`
   * - full-27
     - 83e10ad, flow d7c464d to the ECO, one build from a clean clone with an empty folder; touch-up and reroute stages at 2a8fb82 and 88ec7d3, in a second session
     - sign-off at 3962820: SIGNOFF OPEN, 28 passed, electrical open
     - slack passes at every corner in both modes
     -
     - slack passes
     - 0 after global route
     - 86 and 68 markers after the typical and final sessions (N11); none after the reroute stage; routing and lvs pass
     - electrical 3 slew pins at ss on one net, none at tt and ff (full-25: 69 and 6 at ss); own checks 8 of 11, clock insertion, reach and bounds open
     - :doc:`full-27`
   * - s14-reroute-test
     - full-27's typical-session database, reroute stage of 0664990, 3 threads, scratch folder
     - reroute stage, stopped during its antenna round
     - not read
     -
     - not read
     - none on the six nets' global route
     - 211 to 0 markers in five iterations
     - six nets with guides over a macro found; none after their global route
     - :doc:`reroute-macro-guides`
   * - bench-1
     - first integration
     - RTL bench
     - egress 2.437 Gb/s
     -
     -
     -
     -
     -
     - :doc:`bench-throughput`
   * - bench-2
     - three-row egress
     - RTL bench
     - egress 2.500 Gb/s, latency 11 cycles
     -
     -
     -
     -
     -
     - :doc:`bench-throughput`
