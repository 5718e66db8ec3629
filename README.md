# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

<img src="doc/layout.png" width="480" alt="Routed layout of run full-21: met1 to met4 and the outline, SRAMs in two rows, the north-east keep-out empty">

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Version 1.0 is the layout of run full-21, built from a clean
clone of d541156 with an empty build folder (runs/full-21.rst). The RTL is frozen at
83e10ad. Sign-off of full-21 ended **SIGNOFF FAIL** with 26 checks passed, drc, lvs and
routing among them. clocks failed on a port-skew item that `signoff/pending` did not
list at the run (it does now), and antenna, slack and electrical are open. What stays
open is listed below and, with its reason, in `signoff/pending`. Every figure in this file names its run.

Since full-19, the flow keeps every trunk cell out of the macros and blockages (the cause
of full-19's slow clock branch), holds the SRAM inputs to 0.5 ns in its run-time
Liberty, repairs slew after the last hold buffers, and gives the strips at the north
row's write pins twice the room (full-20 overflowed global routing there).

CI passed on a clean clone of d541156 with an empty HOME: 6 passed, 0 failed, 19 min 31 s
at 8 threads. Later commits change documents, run records, the pending list and the
committed views only.

## Targets and results

Figures come from run full-21 (sign-off and the project's checks on its final layout),
unless the row names another run.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` on 83e10ad | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` on 83e10ad | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | -0.079 ns, 2 endpoints on time_base's high word (full-19: -4.32 ns) | full-21 sign-off | no |
| Hold at ss, tt and ff, routed and extracted | slack not negative | met at ss; -0.216 ns at tt (1 endpoint) and -0.157 ns at ff (5) in both modes, at bank 6's addr0[1] | full-21 sign-off | no |
| Slew and capacitance | Liberty and 1.5 ns | 649 slew and 17 capacitance misses at ss, the worst 8.63 ns at antenna diodes (full-19: 640 and 42) | full-21 sign-off | no |
| SRAM input transition | 0.5 ns at ss | 2 of 586 pins over, worst 0.63 ns (full-19: 409, worst 5.84 ns) | full-21, `scripts/sram_slew.tcl` | no |
| Antenna | every net within the kit's ratio | 4 nets over on met3, the worst 1,227 against 400 (full-19: 25) | full-21 sign-off | no |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers, SRAM pins and clk_ing_o included | 7.28 / 7.89 / 7.82 ns at ss and 2.84 / 3.04 / 3.01 ns at ff (clk_line / clk_mem / clk_ing), clk_ing_o 7.25 and 2.77 ns; most registers at 5.2 to 5.75 ns at ss, one late branch | full-21, `scripts/run_clock_skew.sh` | ff only |
| Skew within a domain and across exchanging domains | 0.6 ns | within 0.42 / 2.70 / 2.60 ns at ss and 0.18 / 1.13 / 1.08 ns at ff; across up to 2.38 ns at ss and 0.98 ns at ff, all from the late branch; at the tree stage under 0.5 ns | full-21, `scripts/run_clock_skew.sh` | no |
| Clock-tree slew | 1.5 ns at every clock-tree pin | one pin over, clock_trunk_529/A with 1.82 ns at ss | full-21, `scripts/run_clock_slew.sh` | no |
| Clock-pin slew at tt and port skew | 150 ps; port skew 1.2 ns (sign-off's clocks check) | clock-pin slew passes; scan_clk's port registers 1.40 ns apart at ss in mode shift | full-21 sign-off | no |
| Power | for IR drop and the workload | 98.87 mW | full-21 sign-off | measured |
| Static IR drop | 3% per rail with 4 mW per SRAM | within the limit (sign-off's ir check passed) | full-21 sign-off | yes |
| DRC, LVS and routing | clean | drc, lvs and routing pass | full-21 sign-off | yes |
| Outline and starting utilization | landscape 3:2 at 45%, die 8,400,000 to 8,410,000 um2 | 3,552.58 x 2,365.96 um (8,405,262 um2), 45.2% | full-21 floorplan check and sign-off goals | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | full-21 floorplan check | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains, every bit as shifted in | full-21, `scripts/run_scan_shift.sh` | yes |
| Line and branch coverage | 90% | passes | full-21 sign-off | yes |
| Mutants | 26 of 30 and 14 of 20 | passes; survivors listed below | full-21 sign-off | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | see Acceptance results: clk_mem to clk_line 0.26 / 0.10 ns, clk_line to clk_mem 2.38 / 0.98 ns (ss / ff) | full-21 | no |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | every reset, domain reset and scan exit aligned, no runt pulse, in zero delay (RTL) and unit delay (final netlist); with full-21's SDF the simulation fails at both corners | full-21, `scripts/run_alignment.sh`, `scripts/run_alignment_sdf.sh` | no, with layout delays |

SRAM timing rests on the kit's typical view alone, so every figure that involves an
SRAM path is an estimate. The block is flat, so sign-off's own timing is flat timing and
needs no extra script.

Mode shift times the scan paths only. With scan_en at 1 every scan flop loads SCD, and
the kit's Liberty gives the D checks no condition on SCE, so the shift constraints
declare the paths into the scan flops' D pins false. `scripts/shift_capture.tcl` is the
proof: on a placed or final layout, SCE is at logic 1 under those constraints at every
scan flop, and each scan flop master's next-state function loads SCD when SCE is 1. It
fails on tests/cases/shift_scan_en_low.sdc, where scan_en is held low.

## Acceptance results

Cross-domain skew, from `scripts/run_clock_skew.sh` on full-21's final layout with the
views' SPEF, mode func, in ns from the clk_line pin at ss / ff. The full tables, with
insertion per clock-pin group, are in the specification's Results section.

| Launch to capture | Pairs | Launch arrivals | Capture arrivals | Worst skew |
|---|---|---|---|---|
| clk_line to clk_mem | 8,274 | 5.33 to 5.65 / 1.98 to 2.11 | 5.20 to 7.89 / 1.92 to 3.04 | 2.38 / 0.98 |
| clk_mem to clk_line | 903 | 5.36 to 5.67 / 2.00 to 2.13 | 5.43 to 5.72 / 2.03 to 2.14 | 0.26 / 0.10 |
| clk_line to clk_ing | 1,294 | 5.51 to 5.65 / 2.06 to 2.11 | 5.22 to 6.72 / 1.93 to 2.55 | 1.21 / 0.49 |
| clk_ing to clk_mem | 12,972 | 5.30 to 7.82 / 1.96 to 3.01 | 5.28 to 7.68 / 1.95 to 2.99 | 1.94 / 0.86 |
| clk_ing_o to the west input registers | 147 | 7.25 / 2.77 | 6.25 to 7.13 / 2.39 to 2.72 | 1.00 / 0.38 |

Alignment after reset and scan exit: `scripts/run_alignment.sh` on the final netlist in
unit delay passes (every block reset, domain reset and scan exit aligned, no runt
pulse). With full-21's layout delays (`scripts/run_alignment_sdf.sh`, SDF from OpenSTA
on the cells that drive the clock gates), clk_mem and clk_ing rose on the same clk_line
edge after every block reset and scan exit at ss and at ff, but both runs fail: the
late trunk branch puts the gates past the bench's 6.0 ns window at ss and spreads the
gates of one edge over 1.10 ns at ff. The edge table is in runs/full-21.rst.


## Open items

Each has its row, best figure and cause in `signoff/pending`.

- Clock insertion at ss (K1): 5.4 ns at the tree stage after the structure and seven
  trunk changes, against 3.5 and 4.0 ns; on the routed layout 7.9 ns, set by one late
  branch. The root select takes 0.7 ns, twelve inverter stages and the balance about
  3.6 ns, the gate and leaf 0.5 ns (runs/cts-structure.rst).
- Skew, clock-tree slew and the alignment with layout delays: one H-tree wire from the
  central channel across the north SRAM row to a node beside the keep-out (1.82 ns of
  slew at ss) makes its branch 2.3 ns late. Trunk cells keep out of the macros since
  1a837e1; the trunk's wires do not yet keep to the channels.
- Antenna: 4 nets on met3 after the ECO (the final session's repair rerouted 51 nets
  after the last antenna round).
- SRAM input transition: 2 of 586 pins over 0.5 ns (worst 0.63 ns).
- Setup -0.079 ns at ss on time_base's high word; hold -0.216 ns at tt and -0.157 ns at ff
  at bank 6's addr0[1], on the late branch; no ECO session repairs hold at tt.
- Slew and capacitance: 649 slew misses at ss, the worst at antenna diodes that the ECO's
  rounds hung on long nets; 17 capacitance misses, among them bank 2's dout1 (E6).
- Port skew of scan_clk in mode shift (1.40 ns against 1.2 ns), from the late branch.
- The Liberty views carry no arcs on the west ports and the scan ports
  (`make check_views` lists 9 failed items of 33): write_timing_model relates arcs only to
  clocks on input ports, and clk_ing_o is generated on an output. The chip times the
  modem interface flat (doc/integration.rst).
- The flow's wire model is still fitted to full-10's layout; a refit to full-21 would
  change every stage's inputs and was not made.
- Review findings E6 (dout wire against 27.56 fF) and E7 (no check keeps clock sinks
  within 3.4 mm of clk_line), C5, C6 and C8 without a covering bench run, and four
  control-set mutant survivors (listed below).

## Release 1.0

Version 1.0 is the block as run full-21 built it: RTL frozen at 83e10ad, flow and
floorplan at d541156, views committed at 58fb122. It is **not signed off**.
`signoff run signoff/muriqui_hfb.toml --release` on full-21's build ended
**SIGNOFF FAIL** with 27 checks passed; antenna, slack, clocks and electrical failed, since
the release bars allow nothing open (runs/full-21.rst). The views handed over, all from full-21's final
layout:

| View | Where |
|---|---|
| GDS, DEF and OpenDB | `build/final/muriqui_hfb.{gds,def,odb}` |
| LEF abstract | `views/muriqui_hfb.lef` (committed) and `build/views/` |
| Liberty at ss, tt and ff | `views/muriqui_hfb_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` (committed) and `build/views/` |
| Netlist | `build/views/muriqui_hfb.v` |
| SPEF at ss, tt and ff | `build/views/muriqui_hfb_*.spef` |
| SDC for func and shift | `build/views/func.sdc`, `build/views/shift.sdc` |

Each view is read back by `make check_views`, and sign-off's rebuilt check found the
committed LEF and Liberty views equal to the ones that full-21 built.

## History

### What the channel trunk showed (full-22)

- A trunk cell kept out of the macros does not keep its wire out of them. Drawn
  straight across an SRAM row, a trunk net was routed round it with 1.83 ns of slew at
  global route; with every wire on a path through the channels, the worst trunk net
  read 0.56 ns and the SRAM clock pins 6.11 to 6.74 ns at ss (runs/cts-channel.rst).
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

### What the clock revision showed

- A flop divider and its scan bypass mux cost about 1.5 ns at ss before any tree. Gates
  on the root clock remove them, and one trunk for all three domains made cross-domain
  skew a matter of the last stages: under 0.5 ns at ss against 3.16 ns in full-13.
- The tree builder's H-tree over about 3,400 gate clones had seven or eight clkbuf_16
  levels (about 2.8 ns at ss); an own H-tree of clkinv_16 cut that, and delay cells at
  the region inverters evened out sparse branches (runs/cts-structure.rst).
- Insertion at ss stays near 5.1 ns: 0.7 ns in the root select, about 3.6 ns in twelve
  inverters and the balance, 0.5 ns in the gate and leaf. The first estimate counted
  wire delay by distance and no cost per stage.
- Cloning gates adds a gate, a leaf buffer and enable and scan-enable wiring per group.
  With 3,100 to 3,300 gates, global routing overflowed where the placement was densest
  (full-16, full-17).
- The scripts' estimate mode first read 3.23 ns for the same tree: estimating
  parasitics before setting propagated clocks leaves clock nets without wire.

### What full-13 to full-15 showed (old clock structure)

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

### What full-12 showed (old clock structure)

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


## Known weaknesses

- Mutants. Of sign-off's first set, `stored_length` of a scheduler stream and
  `next_valid` of the buffer manager, both losing their reset, survive. `next_valid` is
  seen by `tests/xstart/run_xstart.sh`, a four-state run from unknown registers, but
  sign-off's mutant runs are two-state. `stored_length` is read only through the
  winner's length, which loads only with `head_valid`, and `head_valid` is reset and set
  by the same load that writes it; that no test can see it is an argument, not a proof.
  Four of the control set survive and have no better test yet: `walk_active` stuck at 1
  in gate control, `scan_on` of the root select without its reset, `commit_ready` stuck
  at 1 after a switch, and a constant bit of `behind_count`'s increment.
- C5, C6 and C8 are bounded in the specification but no bench run covers them. C5 is
  worse than first reviewed: a gate list of 32 entries of 40 ns is never followed, and
  one of 64 ns never re-aligns after a time jump (simulation of gate control alone, not
  in the bench).
- The alignment simulation with layout delays annotates only the cells that drive the
  clock gates, since Icarus takes about an hour a corner to read the whole SDF. Setup
  and hold checks are not simulated, and asynchronous reset arcs have no delay in
  OpenSTA's SDF.
- No run checks what breaking the scan entry and exit rules of review findings E2 and E3
  would do; the bench keeps to E2's rule.
- The ECO's fast session ends with hold at -0.00 ns on its own estimate at ff (149
  endpoints found, RSZ-0064 for the last), and no session repairs hold at tt.
- The LEF abstract obstructs met1 to met4 over the whole outline, the keep-out included,
  so the chip must cut the obstruction where the process monitor goes.
- `time_valid` changes on any clk_line edge, so in zero-delay simulation a header that
  meets the first ts_load is judged against the earlier time; silicon judges it as not
  valid.
- The bench allows twelve runs, so the mid-frame scan entry runs inside the alignment run.
- RSZ-0032's count of hold buffers is not the number of cells added (full-11's shift
  session on a copy reported 1 and added 1,971). Hold-buffer counts in the run records
  are the repair's own figures.

## Building

Tools: the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout,
GNU make, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT` (default /opt/pdk).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the clock alignment simulation on the RTL and its failure on three bad copies of clock_reset, the four-state simulations on the RTL (after reset, and from unknown registers), the flow through placement, `signoff run --early` on the placed database, the shift-capture proof on the placed database (it must pass, and fail on tests/cases/shift_scan_en_low.sdc), and the floorplan check. |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | The flow up to that stage; each stage saves a database under `build/`. The ECO (`flow/eco.sh`) runs four sessions on the routed database: hold in mode shift at ss; slew, setup and hold in mode func at ss; hold in mode func at ff followed by up to three antenna rounds; and slew and capacitance at ss on the placement estimate with 20% margins, followed by up to two antenna rounds. Each session extracts its parasitics, repairs and routes in separate OpenROAD sessions. `make finish` adds fill and writes `build/final/muriqui_hfb.gds`. |
| `make views` | Hand-off views in `build/views/`: netlist, LEF, Liberty and SPEF per corner, SDC per mode. The LEF and the Liberty views of the release are committed under `views/`, and sign-off's rebuilt check compares them with the ones just built. |
| `make check_views` | Reads every view back (LEF against the layout, Liberty against the block's own timing, SDC slack against the constraints) and then checks that ten damaged copies fail. |
| `make signoff` | Everything to GDS and views, then `signoff run signoff/muriqui_hfb.toml` and, beside it, the project's own checks (clock alignment, four-state, scan shift, clock insertion and skew, clock-tree slew, SRAM input slew, shift capture, floorplan, views). `RECORD=1` renews runs/signoff.csv. |

A stage runs again when the content of its inputs changes. `THREADS` sets the thread
count (default 4), and results repeat exactly only at a fixed count. Point `build` at a
scratch folder before a long run.
