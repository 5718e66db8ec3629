# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

<img src="doc/layout.png" width="480" alt="Routed layout of run full-27: met1 to met4 and the outline, SRAMs in two rows with the descriptor pair above, the north-east keep-out empty">

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The current layout is run full-28's (runs/full-28.rst):
the RTL of b6a4288 and the flow of 6303964, built from a clean clone with an empty build
folder and signed off by one `make signoff THREADS=12 RECORD=1`, 5 h 33 min in all. Its
sign-off ended **SIGNOFF FAIL** with 27 checks passed: rebuilt failed only because the
committed views were still full-27's (full-28's are committed since a989149, and
sign-off was not run again on them), and electrical stays open on one slew pin at ss
(wire8486/A, 2.103 ns), on its pending row. drc, lvs, routing, antenna, slack (setup
+0.366 ns, hold +0.063 ns), clocks and every function check pass. The project's own
checks pass but for clock_skew (insertion 5.12 / 5.34 / 5.19 ns and clk_ing_o 5.85 ns at
ss, and clk_mem's skew 0.71 ns at ss) and clock_reach (239 pins, 3,737 um); bounds
passes. Rows of the table below that name full-27 or full-25 are of those layouts, of
83e10ad's RTL.

b6a4288 mends five defects that simulation at the ports found: a read response that
carried a later read's data under a stall, gate lists of short entries that no frame or
read passed, starts during a re-alignment, DROP_NOCELL where the check order gives
DROP_LIMIT, and OVERRUN counting two frames once (review N1, N3 and N13 to N15). Each has
a port test (tests/ports) that failed on 83e10ad's RTL and passes on b6a4288's.

CI passed on a clean clone of 5c7c4f2 with an empty HOME: 7 passed, 0 failed, in 41 min
beside full-28's ECO. Later commits change views, records and documents.

Earlier status, of run full-27:
The design is **not signed off**. The current layout is run full-27's (runs/full-27.rst):
a build from a clean clone of d7c464d with an empty build folder, place and tree at 8
threads and the rest at 12, whose ECO ran over two sessions on one machine and build
folder, followed by the touch-up and reroute stages (2a8fb82, 88ec7d3), finish and
views. Its views are committed since 3962820, and that commit's `make signoff
RECORD=1` in the same folder, which redid no stage, gave the figures below. The RTL is
frozen at 83e10ad. Sign-off ended **SIGNOFF OPEN** (28 checks passed): every check passed but
electrical, which stays open with 3 slew pins at ss on one net (frame_release[38]/D of
ingress and its diode, 1.972 ns; full-25: 69 slew and 6 capacitance misses at ss), on its pending row; drc,
lvs, routing, antenna, rebuilt, slack and clocks pass. Setup and hold pass at every corner in both modes (worst +0.190 ns setup at
ss, +0.056 ns hold at ff). The project's own checks fail on clock insertion at ss, clock
reach and the bound run realign_hold. Each open item is listed below and, with its
reason, in `signoff/pending`. Every figure in this file names its run.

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

## Targets and results

Figures come from run full-27 (sign-off at 3962820 and the project's checks on its final
layout), unless the row names another run; full-25's figures are in brackets where they
changed.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` on b6a4288 (as on 83e10ad) | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` on b6a4288 (as on 83e10ad) | yes |
| Frames and reads under lists of short entries (review N3) | every gate open: first word within 18 cycles of the release | 8 x 400, 600 and 700 ns and 32 x 100 ns: frames within 11 cycles, the read's response in 19 | `tests/ports/run_ports.sh` (short_list) on b6a4288 | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | met in both modes, worst +0.190 ns (full-25: +0.190 ns) | full-27 sign-off | yes |
| Hold at ss, tt and ff, routed and extracted | slack not negative | met at every corner in both modes, worst +0.056 ns at ff (full-25: +0.051 ns) | full-27 sign-off | yes |
| Slew and capacitance | Liberty and 1.5 ns | 3 slew pins at ss on one net, the worst 1.972 ns at frame_release[38]/D; no capacitance miss, none at tt or ff (full-25: 69 slew and 6 capacitance at ss, 2 slew at tt, 2.28 ns and 412.1 fF) | full-27 sign-off | no |
| SRAM input transition | 0.5 ns at ss | every one of 586 pins within, worst 0.449 ns at bank 5's addr1[1] (full-25: 0.447 ns) | full-27, `scripts/sram_slew.tcl` | yes |
| Antenna | every net within the kit's ratio | no net over | full-27 sign-off | yes |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers, SRAM pins and clk_ing_o included | 5.49 / 5.65 / 5.57 ns at ss (clk_line / clk_mem / clk_ing), clk_ing_o 6.34 ns at ss and 2.40 ns at ff, within the limits at ff (full-25: 5.50 / 5.66 / 5.58 and 6.36 at ss) | full-27, `scripts/run_clock_skew.sh` | ff only |
| Skew within a domain and across exchanging domains | 0.6 ns | within 0.25 / 0.600 / 0.38 ns at ss; clk_line to clk_mem 0.35, clk_mem to clk_line 0.29, clk_line to clk_ing 0.22 ns at ss; passes at ff (full-25: 0.25 / 0.60 / 0.38, 0.36 ns) | full-27, `scripts/run_clock_skew.sh` | yes |
| Clock pins within reach of clk_line | about 3.4 mm, Manhattan | 320 pins over, the farthest 3,721 um (ingress at the west pins), as in full-24 and full-25 | full-27, `scripts/clock_reach.tcl` | no |
| Clock-tree slew | 1.5 ns at every clock-tree pin | worst 0.666 ns at ss at clock_trunk_365/A (full-25: 0.671 ns) | full-27, `scripts/run_clock_slew.sh` | yes |
| Clock-pin slew at tt and port skew | 150 ps; port skew 1.2 ns (sign-off's clocks check) | clocks passes, 13 of 13 items | full-27 sign-off | yes |
| Power | for IR drop and the workload | 98.57 mW (full-25: 98.45) | full-27 sign-off | measured |
| Static IR drop | 3% per rail with 4 mW per SRAM | within the limit (sign-off's ir check passed) | full-27 sign-off | yes |
| DRC, LVS and routing | clean | drc, lvs and routing pass | full-27 sign-off | yes |
| Outline and starting utilization | landscape 3:2 at 45%, die 8,400,000 to 8,410,000 um2 | 3,552.58 x 2,365.96 um (8,405,262 um2), 45.2% | full-25 floorplan check and sign-off goals | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | full-25 floorplan check | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains, every bit as shifted in | full-25, `scripts/run_scan_shift.sh` | yes |
| Line and branch coverage | 90% | lines 99.6%, branches 98.8% | `signoff run --only bench,coverage,mutants` on b6a4288's RTL with the bench of 18277b1 | yes |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | the same run | yes |
| Gate-list re-alignment and stale-drop bounds (review C5, C6) | the specification's formula and table; 2^24 ns + 1,019.2 ns | 84 / 138 / 174 / 264 cycles against 87 / 141 / 180 / 275 (with a commit pending 150 / 204 / 240 / 330 against 157 / 211 / 250 / 345); drop at most 2^24 ns + 881 ns | `tests/bounds/run_bounds.sh` on b6a4288 (as on 61c3fcf) | yes |
| No start during a re-alignment (review C8) | no frame or response starts, held gate state | held state and OVERRUN pass; a head that the load makes due waits for the end of the re-alignment (144 line cycles) and then for its gate (N1) | `tests/bounds/run_bounds.sh` and `tests/ports/run_ports.sh` (load_due) on b6a4288 | yes |
| Hand-off views | read back; Liberty with every port's arcs | `make check_views` passes on the run's own views | full-27 | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | see Acceptance results: clk_line to clk_mem 0.36 / 0.14 ns, clk_mem to clk_line 0.29 / 0.12, clk_line to clk_ing 0.24 / 0.09, clk_ing to clk_mem 0.27 / 0.15 (ss / ff) | full-25 | yes |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | every reset, domain reset and scan exit aligned, no runt pulse, in zero delay (RTL), unit delay (final netlist) and with full-25's layout delays at ss and ff | full-25, `scripts/run_alignment.sh`, `scripts/run_alignment_sdf.sh` | yes |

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

Cross-domain skew, from `scripts/run_clock_skew.sh` on full-25's final layout with the
views' SPEF, mode func, in ns from the clk_line pin at ss / ff. The full tables, with
insertion per clock-pin group, are in the specification's Results section.

| Launch to capture | Pairs | Launch arrivals | Capture arrivals | Worst skew |
|---|---|---|---|---|
| clk_line to clk_mem | 8,274 | 5.25 to 5.47 / 1.95 to 2.05 | 5.16 to 5.66 / 1.91 to 2.11 | 0.36 / 0.14 |
| clk_mem to clk_line | 903 | 5.30 to 5.59 / 1.96 to 2.09 | 5.28 to 5.50 / 1.97 to 2.06 | 0.29 / 0.12 |
| clk_line to clk_ing | 1,294 | 5.32 to 5.47 / 1.97 to 2.05 | 5.22 to 5.54 / 1.95 to 2.10 | 0.24 / 0.09 |
| clk_ing to clk_mem | 12,972 | 5.20 to 5.58 / 1.94 to 2.11 | 5.20 to 5.57 / 1.94 to 2.14 | 0.27 / 0.15 |
| clk_ing_o to the west input registers | 147 | 6.36 / 2.41 | 5.25 to 5.58 / 1.97 to 2.11 | 1.11 / 0.44 |

Alignment after reset and scan exit: `scripts/run_alignment.sh` on full-25's final
netlist in unit delay passes (every block reset, domain reset and scan exit aligned, no
runt pulse). With full-25's layout delays (`scripts/run_alignment_sdf.sh`, SDF from
OpenSTA on the cells that drive the clock gates), clk_mem and clk_ing rose on the same
clk_line edge after every block reset, domain reset and scan exit, and both runs pass:
the dividing gates lie within 0.356 ns over clk_line edges and 0.521 ns over scan_clk
edges at ss, and within 0.169 and 0.253 ns at ff (runs/full-25.rst).

## Open items

Each has its row, best figure and cause in `signoff/pending`.

- Clock insertion at ss (K1): 5.50 / 5.66 / 5.58 ns and 6.36 ns at clk_ing_o on the
  routed layout of full-25 against 3.5 and 4.0 ns, within the limits at ff. After the
  structure of the clock revision and two further changes (the channel trunk, the tight
  H-tree boxes) the root select takes 0.69 ns, ten to twelve trunk inverters about
  3.1 ns, the balance delay up to 0.7 ns, and the region inverter, gate and leaf 0.73 ns
  (read on full-24's tree, which full-25 keeps). A trunk with fewer stages is the next
  step.
- Slew: 1 slew pin at ss in run full-28 (wire8486/A, 2.103 ns), which the retouch
  stage's electrical session at ss did not find on its own extraction. Before it, slew (N11, N12): 3 slew pins at ss in run full-27, all on net8033 (frame_release[38]/D
  of ingress, 1.972 ns), driven by a buf_16 that the typical ECO session put in the gap
  between banks 4 and 5; the reroute stage routed it round bank 5 after the touch-up's
  last repair at ss, and nothing repairs it after that. The ECO's own incremental global
  route still lays guides over the banks.
- Clock reach (E7): 320 clock pins beyond 3.4 mm of clk_line, because the west pins stand
  3.6 to 3.8 mm from it. Moving them south met the reach in a trial but cost 0.5 ns of
  setup at global route (runs/place-clock-reach.rst).
- Full-28's views are committed but sign-off has not been run on them (rebuilt).
- No non-default rule on the trunk, which issue 11 asks for. Set at the routing stage,
  after the tree's balance, it raised clk_mem's skew at ss from 0.60 to 0.72 ns and left
  37 trunk drivers partially unannotated after the ECO's reroute (run full-26, N9), so
  it was taken out again; the trunk's worst slew is 0.67 ns at ss without it (full-25).
- A whole build from an empty folder took 6 h 55 min to the end of the ECO on the machine
  of full-27; full-28's, from an empty folder through sign-off, took 5 h 33 min on a
  faster one, in one command.
- One control-set and two first-set mutant survivors (listed below).
- A frame released exactly when its class opens starts one line cycle over the release
  bound (review N16): either the documents bound the latency from a gate opening or the
  RTL changes.

## Current layout (run full-27)

Run full-27's layout, with views committed at 3962820 (LEF and Liberty; sign-off's
rebuilt check passed, 4 of 4 items), is the most recent and the better one: SIGNOFF
OPEN with electrical alone open, against full-25's SIGNOFF FAIL. No release run
(`signoff run --release`) was made on it, and no version number was given to it; the
other views come from its build folder.

## Release 1.2

Version 1.2 is the block as run full-25 built it from a clean clone of 235e34c: RTL
frozen at 83e10ad, flow at 235e34c, views committed at fbae2f4 from the run's own views
stage. It is **not signed off**. The release run (`signoff run
signoff/muriqui_hfb.toml --release -j 4`), started on full-25's build beside `make
signoff` with 235e34c's pending list and full-24's committed views, took 55 min and
ended **SIGNOFF FAIL** with 28 checks passed; antenna (on full-24's pending row), rebuilt
and electrical failed, since the release bars allow nothing open (runs/full-25.rst). It
was not repeated with fbae2f4's list and views.
Version 1.1 was run full-24's layout from 604224a, version 1.0 run full-23's from
26925fc. The views handed over, all from full-25's final layout:

| View | Where |
|---|---|
| GDS, DEF and OpenDB | `build/final/muriqui_hfb.{gds,def,odb}` |
| LEF abstract | `views/muriqui_hfb.lef` (committed) and `build/views/` |
| Liberty at ss, tt and ff | `views/muriqui_hfb_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib` (committed) and `build/views/` |
| Netlist | `build/views/muriqui_hfb.v` |
| SPEF at ss, tt and ff | `build/views/muriqui_hfb_*.spef` |
| SDC for func and shift | `build/views/func.sdc`, `build/views/shift.sdc` |

Each view is read back by `make check_views` (33 of 33 items on full-25), and sign-off's
rebuilt check finds the committed LEF and Liberty views equal to those that full-25
built: `signoff run --only rebuilt,antenna,electrical` on full-25's build with fbae2f4's
views and pending list passed rebuilt (4 of 4 items) and antenna (1 of 1), and electrical
stood open on its row (SIGNOFF PARTIAL).

## History

### What full-26 and full-27 showed

Full-27, taken on in session 14 from its electrical session's database: the typical and
final sessions (7beebd5) ended their routing with 86 and 68 markers on two nets whose
incremental global route crossed banks 4 and 5 (N11), and the final session's repair at
ff left ten buf_1 loaded with up to 505 fF at ss, two in the memory domain's reset tree
(recovery -3.04 ns at ss; N12), both read by a sign-off run of electrical, antenna,
routing and slack on the layout of 0664990's reroute stage. The touch-up stage then cut
electrical to 3 pins at ss and cleared recovery, and the reroute stage left no marker;
sign-off at 3962820 ended SIGNOFF OPEN with 28 checks passed (runs/full-27.rst,
runs/reroute-macro-guides.rst).

- The trunk rule set at the routing stage takes about 0.3 ns from the latest clock
  arrival but unbalances the regions that the tree stage had balanced on default wire
  (clk_mem's skew 0.72 ns at ss), and after the ECO's reroute 37 trunk drivers were
  partially unannotated in the extraction, so that a hold path read -0.09 ns for
  +0.29 ns (runs/route-trunk-ndr.rst).
- The ECO's routing stopped with DRT-1231 on reset pins of scan flops (RESET_B of
  sdfrtp) twice in full-26's fast session and once in full-27's, on nets that the
  session had not edited; destroying those nets' wires and routing again in a new
  session went through each time.
- Full-27's stages up to the tree and its routing stage gave full-25's figures exactly
  (tree insertion 5.50 / 5.30 / 5.43 ns at the tree stage, 10,029,584 um at global
  route, -0.10 ns of setup and +0.37 ns of hold after its repairs, 38 nets for the
  ECO's antenna rounds): the flow repeats at a fixed thread count on another machine.

### What full-25 showed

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

### What full-24 showed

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

### What full-23 showed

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
  takes insertion down by about 0.9 ns at global route (runs/cts-tight-boxes.rst).
- write_timing_model leaves out every arc that relates to a clock generated on an
  output, and OpenSTA keeps such a clock's port arrival from before any set_load, so the
  port figures are measured at its driver.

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
  sign-off's mutant runs are two-state, and every reset that the specification allows
  clears it. `stored_length` is read only through the winner's length, which loads only
  with `head_valid`, and `head_valid` is reset and set by the same load that writes it.
  Of the control set, `commit_ready` stuck at 1 after a switch survives, since it changes
  only registers that are written again before anything reads them. These are arguments,
  not proofs. The mutants of b6a4288's new logic are caught: `jump_seen` stuck at 0 by
  +test=small_correction (a head made due by a load), and the walk's restart at an install
  by +test=gates (frames due just after a gate opening in a list of 1,024 ns entries, 15
  cycles against 22 or 23 with the mutant, a margin of 3 cycles). `walk_active` stuck at 1,
  a survivor on 83e10ad's RTL, no longer survives. `signoff run --only
  bench,coverage,mutants` on b6a4288's RTL with the bench of this commit: 28 of 30 and 19 of
  20, lines 99.6% and branches 98.8%.
- A frame released exactly when its class opens has its first word 19 line cycles after
  its release, one over the bound, since the gate state follows the time by up to 7 line
  cycles (review N16, open).
- The bound runs (tests/bounds) read gate control's and the scheduler's internal signals,
  so they build the bench with BOUNDS_PROBE and run outside sign-off's twelve runs. They
  cover the table's four lists of the re-alignment bound, not the lists that the
  specification leaves unsupported, and no read that becomes ready exactly at a load.
  realign_hold passes since b6a4288 (N1). N2 was seen in probe runs that are not
  committed.
- The port tests (tests/ports) run outside sign-off's twelve bench runs, so sign-off's
  mutant runs do not use them. resp_stall sweeps stalls of 1 to 20 cycles on word 0; on
  83e10ad's RTL the wrong data word appeared from a 7-cycle stall with the reads back to
  back, 11 with one idle beat and 15 with two. load_due sees only the ports, so it
  requires no start within 120 line cycles of the load while the re-alignment lasts about
  140; realign_hold checks the exact end. Its read case showed the old defect only with
  20 or 21 words left in the frame ahead, so a change of one cycle in egress's slot
  request or the time sample would need that case checked again. short_list uses lists
  with every gate open, overrun_pair two frames and no response, and limit_order a
  frame's first cell only.
- The alignment simulation with layout delays annotates only the cells that drive the
  clock gates, since Icarus takes about an hour a corner to read the whole SDF. Setup
  and hold checks are not simulated, and asynchronous reset arcs have no delay in
  OpenSTA's SDF.
- No run checks what breaking the scan entry and exit rules of review findings E2 and E3
  would do; the bench keeps to E2's rule.
- The slew sessions size on the placement estimate, with the nets that read over on
  their extracted wires repaired again on a scaled estimate; a net that the antenna rounds
  reroute after the last repair at ss keeps its miss, and the two late sessions search
  and repair at tt and ff, not at ss (review M3, N7).
- Full-25 ran its place and tree stages at 8 threads and the rest at 12, in two make
  commands on one build folder; the ECO and the tree builder repeat exactly only at a
  fixed count.
- The west-port and scan figures in the Liberty are read back, but no chip-level
  analysis with the model is compared with the block's own timing at those ports.
- The LEF abstract obstructs met1 to met4 over the whole outline, the keep-out included,
  so the chip must cut the obstruction where the process monitor goes.
- `time_valid` changes on any clk_line edge, so in zero-delay simulation a header that
  meets the first ts_load is judged against the earlier time; silicon judges it as not
  valid.
- The bench allows twelve runs, so the mid-frame scan entry runs inside the alignment run.
- The factor 0.4 at ff for the final session's search was not tried on its own, and
  no whole run has measured 7beebd5's ECO (runs/eco-corner-search.rst).
- Why the router finds no access point, in an ECO session, on a reset pin that it had
  routed (DRT-1231, N10) was not traced; each stop costs a routing attempt.
- Why the extraction after the ECO's reroute left trunk nets on the non-default rule
  partially unannotated (N9) was not traced.
- The ECO's incremental global route still lays guides across a bank's corner where its
  repair buffers fill the bank gaps, and its routing writes the database without counting
  markers (review N11); the reroute stage after it repairs such nets and fails on any
  marker left. Its global route of those nets sees the macros but not the other nets'
  wires, so the detailed router finds their tracks, and nothing repairs their slew
  after it.
- The touch-up stage repeats the electrical session at ss after the final session, and
  no hold repair follows it (review N12); in run full-27 it resized 15 cells and
  upsized 4 drivers, and sign-off's slack check measures what that did to hold.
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the clock alignment simulation on the RTL and its failure on three bad copies of clock_reset, the four-state simulations on the RTL (after reset, and from unknown registers), the reroute stage's marker count on its cases (tests/reroute: two markers must count 2; seen to fail once on a copy of the stage that counted shorts only, not committed), the port tests and their bad cases (tests/ports: five runs that failed on 83e10ad's RTL, and each tests/cases/ports_*.patch must make its own run fail), the flow through placement, `signoff run --early` on the placed database, the shift-capture proof on the placed database (it must pass, and fail on tests/cases/shift_scan_en_low.sdc), and the floorplan check. |
| `make place`, `make cts`, `make route`, `make eco`, `make touchup`, `make reroute`, `make retouch`, `make finish` | The flow up to that stage; each stage saves a database under `build/`. The ECO (`flow/eco.sh`) runs six sessions on the routed database: hold in mode shift at ss; setup (0.05 ns margin) and hold in mode func at ss (no slew repair there since 235e34c); hold in mode func at ff, followed by up to three antenna rounds; slew and capacitance at ss on the placement estimate with 30% margins, with test_mode's and scan_en's case analysis lifted, after which each net over the limits on the session's extracted wires is repaired again on the estimate scaled by its ratio of extracted to estimated capacitance, every other net held (since 235e34c); then hold in mode func at tt and again at ff, each followed by a slew and capacitance repair at its corner, which finds the nets over the limits on its extracted wires against 1.5 ns times 0.5 (tt) or 0.4 (ff), so that nets over the limit at ss only are found too, and repairs them on the scaled estimate (since 7beebd5). In the electrical, typical and final sessions the driver of a found net that the scaled repair left whole goes to up to four times its drive (since 7beebd5). The last three sessions run up to two antenna rounds each, also when they find nothing to repair (since e11a121). Each session extracts its parasitics, repairs and routes in separate OpenROAD sessions. `make touchup` then runs the electrical session once more, at ss, on the final session's database in `build/touchup/` (flow/eco.sh unchanged; since 2a8fb82), so that the last slew and capacitance repair is the slow corner's (review N12). `make reroute` then finds the nets whose global-route guides reach more than one routing cell into an SRAM macro, routes them again globally on their own and in detail, with one antenna round, and fails if a guide still crosses a macro or the router leaves a marker (since 0664990 and 88ec7d3, review N11; run full-27's typical session left 86 markers on two such nets). `make retouch` runs the electrical session and then the reroute once more on the rerouted database, in `build/retouch/`, since nothing repaired the reroute's own routes (run full-27's electrical miss; since 6303964). `make finish` adds fill and writes `build/final/muriqui_hfb.gds`. |
| `make views` | Hand-off views in `build/views/`: netlist, LEF, Liberty and SPEF per corner, SDC per mode. The LEF and the Liberty views of the release are committed under `views/`, and sign-off's rebuilt check compares them with the ones just built. |
| `make check_views` | Reads every view back (LEF against the layout, Liberty against the block's own timing, SDC slack against the constraints) and then checks that ten damaged copies fail. |
| `make signoff` | Everything to GDS and views, then `signoff run signoff/muriqui_hfb.toml` and, beside it, the project's own checks (clock alignment, four-state, scan shift, clock insertion and skew, clock-tree slew, SRAM input slew, clock reach, the bound runs, shift capture, floorplan, views). `RECORD=1` renews runs/signoff.csv. |

A stage runs again when the content of its inputs changes. `THREADS` sets the thread
count (default 4), and results repeat exactly only at a fixed count. Point `build` at a
scratch folder before a long run.
