=======
History
=======

Findings of the layouts before full-28, by run, as the README gave them up to ac1890e.


What full-26 and full-27 showed
===============================

Full-27, taken on in session 14 from its electrical session's database: the typical and
final sessions (7beebd5) ended their routing with 86 and 68 markers on two nets whose
incremental global route crossed banks 4 and 5 (N11), and the final session's repair at
ff left ten buf_1 loaded with up to 505 fF at ss, two in the memory domain's reset tree
(recovery -3.04 ns at ss; N12), both read by a sign-off run of electrical, antenna,
routing and slack on the layout of 0664990's reroute stage. The touch-up stage then cut
electrical to 3 pins at ss and cleared recovery, and the reroute stage left no marker;
sign-off at 3962820 ended SIGNOFF OPEN with 28 checks passed (:doc:`full-27`,
:doc:`reroute-macro-guides`).

- The trunk rule set at the routing stage takes about 0.3 ns from the latest clock
  arrival but unbalances the regions that the tree stage had balanced on default wire
  (clk_mem's skew 0.72 ns at ss), and after the ECO's reroute 37 trunk drivers were
  partially unannotated in the extraction, so that a hold path read -0.09 ns for
  +0.29 ns (:doc:`route-trunk-ndr`).
- The ECO's routing stopped with DRT-1231 on reset pins of scan flops (RESET_B of
  sdfrtp) twice in full-26's fast session and once in full-27's, on nets that the
  session had not edited; destroying those nets' wires and routing again in a new
  session went through each time.
- Full-27's stages up to the tree and its routing stage gave full-25's figures exactly
  (tree insertion 5.50 / 5.30 / 5.43 ns at the tree stage, 10,029,584 um at global
  route, -0.10 ns of setup and +0.37 ns of hold after its repairs, 38 nets for the
  ECO's antenna rounds): the flow repeats at a fixed thread count on another machine.

What full-25 showed
===================

- Reset and scan-enable leaves kept on one side of every SRAM take the block's worst
  slew misses away: the worst pin at ss went from 5.45 to 2.28 ns, and the misses at ff
  from 29 to none.
- Repairing the nets that read over the limits on their extracted wires, each on the
  estimate scaled by its own ratio, halves what the placement estimate leaves; what is
  left routes round the banks through their gaps or is rerouted by the antenna rounds
  after the last repair at ss (N7).
- Without its repair_design the slow session had nothing to repair, and the electrical
  session began at +0.19 ns of setup instead of -1.20 ns (N5).
- A session with nothing to repair now runs its antenna rounds, and no net breaks the
  ratio (N6). Every ECO routing stopped once on reset pins without an access point and
  routed them in its next session; the ECO took 1 h 24 min.
- SRAM inputs are all within 0.5 ns at ss, and bank 2's dout1[0] is within its
  capacitance at tt (E6).

What full-24 showed
===================

- A half of the H-tree that goes to its own gates, not to the middle of its area, takes
  about 1 ns of insertion and the whole SRAM spread out of the tree: every skew figure
  passes at both corners, and the alignment with layout delays passes at ss and ff.
  Insertion still misses at ss, now by about 2 ns, in the trunk's stage count.
- With the descriptor SRAMs 70 um further from the north row, the ingress data nets
  route straight, the ECO's shift, fast, typical and final sessions found nothing to
  repair, and slew misses fell from 213 to 168. Most of the rest sit on placement's
  reset and scan-enable leaf nets that straddle a bank row (N4).
- A session with nothing to repair also skipped its antenna rounds, which left two
  nets that the electrical session's last round had made (N6).
- The slow session's repair_design sized a new buffer on a net with no wire in the SPEF
  (N5); the electrical session happened to repair it.
- The ECO took 1 h 1 min against 1 h 53 min, and the whole run 2 h 51 min to its views.

What full-23 showed
===================

- Hold at every corner closes once a session repairs it at tt and again at ff after the
  slew repair: full-22's slew session had taken 0.055 ns from a hold path at ff with one
  buffer. Setup closes with a margin of 0.05 ns in the slow session.
- Wider slew margins do not reach the misses that are left, and at 30% the slew misses
  at ss rose from 149 to 213 and five SRAM inputs went over 0.5 ns. They sit on nets whose
  routes detour round the full channel under the descriptor SRAMs and the strip between
  bank 7 and the keep-out: six ingress data nets run 7 mm for 1.6 mm of pins in both
  runs, and nets that the ECO's repairs touched there were rerouted up to 4 mm (a
  six-pin net 120 um across read 908 fF). Rerouting such nets gives the same detours.
- A sparse half of the H-tree went to the middle of its area, not to its gates: bank
  6's gate sat twelve inverters past its tap. Shrinking each half to its gates' box
  takes insertion down by about 0.9 ns at global route (:doc:`cts-tight-boxes`).
- write_timing_model leaves out every arc that relates to a clock generated on an
  output, and OpenSTA keeps such a clock's port arrival from before any set_load, so the
  port figures are measured at its driver.

What the channel trunk showed (full-22)
=======================================

- A trunk cell kept out of the macros does not keep its wire out of them. Drawn
  straight across an SRAM row, a trunk net was routed round it with 1.83 ns of slew at
  global route; with every wire on a path through the channels, the worst trunk net
  read 0.56 ns and the SRAM clock pins 6.11 to 6.74 ns at ss (:doc:`cts-channel`).
- The 60 um bank gaps carry the SRAMs' side pins: a trunk net sent through one read
  6.3 ns of slew at global route. The paths now take them only where nothing else
  reaches.
- The paths cost depth: up to 16 inverters from the root instead of 12, and 0.8 ns of
  insertion at the tree stage.
- A generated clock's latency depends on how it is defined. clk_ing_o, generated from
  its gate's output with clk_ing as master, read 0.43 ns of latency at ff on the channel
  trunk's trees (2.13 ns on full-21's) and showed 1.4 ns of false hold misses at every
  west input; generated from clk_line with clk_ing's edges, it reads 2.46 ns.
- repair_design in an ECO session sees no wire (EST-0027) and skips nets that the mode
  holds constant, so it left full-21's long scan enable and data nets over the slew
  limit. On the placement estimate with the case analysis lifted it finds them.
- The antenna repair's own reroute flags every guide it touches once one gcell
  overflows, and detailed routing then refuses the block (DRT-0352).

What the clock revision showed
==============================

- A flop divider and its scan bypass mux cost about 1.5 ns at ss before any tree. Gates
  on the root clock remove them, and one trunk for all three domains made cross-domain
  skew a matter of the last stages: under 0.5 ns at ss against 3.16 ns in full-13.
- The tree builder's H-tree over about 3,400 gate clones had seven or eight clkbuf_16
  levels (about 2.8 ns at ss); an own H-tree of clkinv_16 cut that, and delay cells at
  the region inverters evened out sparse branches (:doc:`cts-structure`).
- Insertion at ss stays near 5.1 ns: 0.7 ns in the root select, about 3.6 ns in twelve
  inverters and the balance, 0.5 ns in the gate and leaf. The first estimate counted
  wire delay by distance and no cost per stage.
- Cloning gates adds a gate, a leaf buffer and enable and scan-enable wiring per group.
  With 3,100 to 3,300 gates, global routing overflowed where the placement was densest
  (full-16, full-17).
- The scripts' estimate mode first read 3.23 ns for the same tree: estimating
  parasitics before setting propagated clocks leaves clock nets without wire.

What full-13 to full-15 showed (old clock structure)
====================================================

- The flow repeats exactly at a fixed thread count: full-13, one uninterrupted start from
  a clean clone, gave full-12's slacks, routing markers and ECO logs, and a
  byte-identical final DEF.
- The clock pins over 150 ps at tt sit on leaves whose registers placement spread over
  300 to 600 um behind one clock gate (0.15 to 0.31 pF of wire), not on leaves with too
  many sinks. Splitting leaves by span cut the estimate from 594 to 12 pins, but its
  1,107 extra leaf nets overflowed met3 and met4 at the SRAMs' pin edges (full-14);
  with met2 open to clock nets the same tree routed globally without overflow, and
  detailed routing reached no marker in nine passes (a trial outside the flow, not
  signed off).
- The worst clock-tree slew (3.04 ns at ss) is a trunk rib with 0.61 pF on 775 um: the
  rib's row lies at the height of an SRAM row, and the clock layers go round it.
- Of full-12's 266 slew misses that remained after a trial slew repair at ss, 173 were
  antenna diodes on a few long nets; the worst, 840 um with 22 diodes, ran along met2,
  which the flow's wire model (weighted towards met4 for vertical wire) does not see.
  repair_design with 20% margins found 1,385 slew violations there instead of 62.
- Buffers ahead of the endpoints that hold repair leaves short (RSZ-0064) closed the
  last few tens of picoseconds in each session tried (full-15's shift session: -0.21 to
  +0.03 ns). Slew repair with 20% margins resized about 1,400 cells in the slow session
  and touched over 4,000 nets. With a 1,000 um wire limit as well, its routing went from
  86,009 to 7,351 markers in eight passes and was stopped (full-15); without the limit
  it routed from 37,238 markers to none in eleven (a trial outside the flow).

What full-12 showed (old clock structure)
=========================================

- The ECO's DRT-1010 stops of full-11 came from extraction in the same session as the
  routing: on full-11's routed database, routing after an incremental global route read
  no marker, and the same with extract_parasitics earlier in the session stopped with
  DRT-1010. Extraction now runs in a session of its own.
- The router can stop with DRT-1231 (a pin without an access point) on a net that the
  ECO did not touch, and a second pass in the same session then keeps the stopped pass's
  markers. Routing again in a new session, after removing that net's wire, converged.
- Repair splits a net by taking its wire away, so the ECO's count of touched nets missed
  every net that repair had split; the stage now routes whenever a net has no wire.
- The ff session's hold buffers are buf_1 cells in front of large loads. Slew repair at
  ss ran before them, so they give the worst slew and capacitance misses at ss.
- The padding on and2_0 and and3_1 removed the npc.2 marker. Leaves of 24 sinks reduced
  the clock pins over 150 ps at tt only from 962 to 844; the worst (660 ps) sits on the
  ingress tree, not on a leaf of the builder's.
- At ss the clock path ahead of the divided trees takes about 3 ns by itself (the port,
  the root clock gate and OR gate, the divider register and the bypass mux), so a tree
  over this die cannot meet 4.0 ns there. The gated trunk of release-scheduler stream
  12's head gate gives clk_mem's latest sink (9.18 ns) and the worst clock-tree slew
  (3.04 ns).
