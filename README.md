# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

<img src="doc/layout.png" width="480" alt="Routed layout of run full-37 (RTL of 5d5ca36): met1 to met4 and the outline, SRAMs in two rows with the descriptor pair above, the north-east keep-out empty">

The picture is run full-37's final layout, of 5d5ca36's RTL (flow eb0bdbf), written by the finish stage (`flow/layout.py`).

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst). Each layout
run has a record under [runs/](runs/runs.rst); earlier layouts' status and findings are
in those records, in runs/history.rst and in runs/releases.rst.

## Status

The design is **not signed off**. Run full-37 (runs/full-37.rst) is the project's layout:
5d5ca36's RTL, run full-35's databases to the reroute stage, then the retouch stage of
eb0bdbf (the balance stage once more, and twice the electrical session at ss and the
reroute). `signoff run` with `--record` on it ended SIGNOFF OPEN with 28 checks passed:
only electrical is open, on its pending row. Setup and hold are met at every corner in
both modes on the extracted layout (worst setup slack +0.381 ns, worst hold slack +0.052
ns); drc, lvs, routing, antenna, IR drop, equivalence, gate-level simulation, the clocks
check and the rebuilt check of the committed views pass; runs/signoff.csv holds the run's
figures and the committed views are its views. Every skew within a domain and across
exchanging domains is within 0.6 ns at ss and ff (clk_line to clk_mem 0.580 ns at ss,
full-35: 0.760). What fails: 1 slew pin at ss (route_split_110380/A, 2.044 ns against 1.5
ns; full-35: 14 pins, 5.271 ns), none at tt or ff; 1 SRAM input at 1.301 ns at ss
(bank 5's din0[31]) against 0.5 ns; clock insertion at ss; clock reach; and the dividing
gates' alignment with layout delays at ss (0.826 ns in run full-35, whose tree this
layout keeps; not run on full-37). The closing session of this layout is still run
full-34's: dc06d48 (the repair on RSZ-0074) and eb0bdbf's blocked channels in the
closing session are in no finished closing session, and a build from an empty folder at
the current commit would differ from this layout from the closing session on.

The RTL is that of 5d5ca36. It mends two defects that simulation at the ports found in
b6a4288's RTL: frames of about 700 bytes or more never passed a list of short entries,
even in a class that never closes, since a class without a close in the walk got the
walk's end as its close (review N3); and a frame released as its class opens started
19 line cycles after its release, one over the bound (review N16). A class that never
closes now gets its close at the walk's horizon, which lies past a whole cycle of any
list that the specification supports, and the scheduler's gate-pass flag takes gate
control's next class_open with a registered close as if the class were open, so that it
changes at the same edge as class_open. Each mend has a bench test, run by
`tests/ports/run_ports.sh`, that fails on b6a4288's RTL and passes on 5d5ca36's.

CI passed on 4cf5e6a (4,092 s). It has not run on the later commits, which change the
flow's ECO and retouch stages, the Makefile, documents, run records, the committed views,
runs/signoff.csv and `signoff/pending`; the reroute test (`tests/reroute/run_antenna_nets.sh`)
passes on eb0bdbf.

## Targets and results

Every row is of 5d5ca36's RTL. Layout rows are of run full-37's layout (runs/full-37.rst) and of
its sign-off run with `--record`, unless the row names run full-35.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` on 5d5ca36 (`make ci` on fa17b0c) | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` on 5d5ca36 (`make ci` on fa17b0c) | yes |
| Release as the class opens (review N16) | the same bound; intervals of 1,024 ns or more | at most 17 cycles over 84 frames released 0 to 12 ns after an opening in every line phase (16 / 17 / 16 / 17 by phase; b6a4288's RTL: 19) | `tests/ports/run_ports.sh` (opening_release) on 5d5ca36 | yes |
| Frames and reads under lists of short entries (review N3) | every gate open: first word within 18 cycles of the release | 8 x 400, 600 and 700 ns and 32 x 100 ns: frames within 11 cycles, the read's response in 19; frames of 64, 800, 1,500 and 2,048 bytes under 32 x 100 ns and 32 x 175 ns: within 10 to 11 cycles (b6a4288's RTL: under 32 x 100 ns no frame of 800 bytes or more left) | `tests/ports/run_ports.sh` (short_list, long_short_list) on 5d5ca36 | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | met in both modes, worst +0.381 ns | full-37 sign-off | yes |
| Hold at ss, tt and ff, routed and extracted | slack not negative | met at every corner in both modes, worst +0.052 ns | full-37 sign-off | yes |
| Slew and capacitance | Liberty and 1.5 ns | 1 slew pin at ss, route_split_110380/A 2.044 ns; none at tt or ff; no capacitance miss (full-35: 14 pins at ss, 5.271 ns) | full-37 sign-off | no |
| SRAM input transition | 0.5 ns at ss | 1 of 586 pins over, 1.301 ns at bank 5's din0[31] (full-35: 5, 0.560 ns) | full-37, `scripts/sram_slew.tcl` | no |
| Antenna | every net within the kit's ratio | no net over | full-37 sign-off | yes |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers, SRAM pins and clk_ing_o included | 5.53 / 5.97 / 5.86 ns at ss (clk_line / clk_mem / clk_ing), clk_ing_o 6.68 ns at ss; 2.09 / 2.31 / 2.25 and 2.58 ns at ff | full-37, `scripts/run_clock_skew.sh` | ff only |
| Skew within a domain and across exchanging domains | 0.6 ns | within: 0.46 / 0.58 / 0.53 ns at ss, 0.16 / 0.31 / 0.27 ns at ff; across: clk_line to clk_mem 0.580 ns at ss (mem_up), every other pair within 0.47 ns at ss; every pair within 0.29 ns at ff | full-37, `scripts/run_clock_skew.sh` | yes |
| Clock pins within reach of clk_line | about 3.4 mm, Manhattan | 304 pins over, the farthest 3,755 um (ingress at the west pins) | full-37, `scripts/clock_reach.tcl` | no |
| Clock-tree slew | 1.5 ns at every clock-tree pin | worst 0.792 ns at ss, 0.379 ns at ff | full-37, `scripts/run_clock_slew.sh` | yes |
| Clock-pin slew at tt and port skew | 150 ps; port skew 1.2 ns (sign-off's clocks check) | clocks passes | full-37 sign-off | yes |
| Power | for IR drop and the workload | 101.38 mW | full-37 sign-off | measured |
| Static IR drop | 3% per rail with 4 mW per SRAM | within the limit (sign-off's ir check passed) | full-37 sign-off | yes |
| DRC, LVS and routing | clean | drc, lvs and routing pass | full-37 sign-off | yes |
| Outline and starting utilization | landscape 3:2 at 45%, die 8,400,000 to 8,410,000 um2 | 3,552.58 x 2,365.96 um (8,405,262 um2), 45.4% | floorplan check (full-35) | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | floorplan check (full-35) | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains, every bit as shifted in | full-37, `scripts/run_scan_shift.sh` | yes |
| Hand-off views | read back; Liberty with every port's arcs; rebuilt equal to the committed ones | the views check passes on full-37's views (read back against the final layout, and its damaged copies fail); sign-off's rebuilt check passes, 4 of 4 | full-37 | yes |
| Line and branch coverage | 90% | lines 99.6%, branches 98.8% | `signoff run --only lock,design,bench,coverage,mutants` on 5d5ca36's RTL (`make ci` on fa17b0c) | yes |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | the same run | yes |
| Gate-list re-alignment and stale-drop bounds (review C5, C6) | the specification's formula and table; 2^24 ns + 1,019.2 ns | 84 / 138 / 174 / 264 cycles against 87 / 141 / 180 / 275 (with a commit pending 150 / 204 / 240 / 330 against 157 / 211 / 250 / 345); drop at most 2^24 ns + 881 ns | `tests/bounds/run_bounds.sh` on 5d5ca36 | yes |
| No start during a re-alignment (review C8) | no frame or response starts, held gate state | held state and OVERRUN pass; a head that the load makes due waits for the end of the re-alignment (144 line cycles) and then for its gate (N1) | `tests/bounds/run_bounds.sh` and `tests/ports/run_ports.sh` (load_due) on 5d5ca36 | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | 0.580 ns at ss (clk_line to clk_mem, mem_up), within 0.29 ns at ff | full-37, `scripts/run_clock_skew.sh` | yes |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | netlist in zero delay: every reset, domain reset and scan exit aligned; layout delays: at ff every dividing gate within 0.343 ns over 907 clk_line edges and 0.398 ns over 189 scan_clk edges, at ss up to 0.826 and 0.949 ns apart (limit 0.6 ns, 1,098 errors) | full-35, `scripts/run_alignment.sh` and `scripts/run_alignment_sdf.sh` | no |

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

Cross-domain skew, `scripts/run_clock_skew.sh` with the views' SPEF on run full-37's
final layout: at ss, clk_line to clk_mem reads 0.580 ns, from clock_reset's mem_up
(clk_line, behind the retouch stage's clkbuf_2, no derates) to scheduler registers of
clk_mem (up to 5.97 ns); clk_mem to clk_line 0.460, clk_line to clk_ing 0.470 and clk_ing
to clk_mem 0.400 ns. At ff every pair lies within 0.29 ns. Met, with 0.02 ns to spare at
ss.

Clock alignment after reset and scan exit: `scripts/run_alignment.sh` on run full-37's
layout netlist passes (zero delay). `scripts/run_alignment_sdf.sh` was not run on
full-37; on run full-35's layout, whose clock tree up to the dividing gates full-37 keeps,
it passed at ff (2,797 dividing gates within 0.343 ns over 907 clk_line edges and 0.398
ns over 189 scan_clk edges) and failed at ss: after one clk_line edge the dividing gates
rose up to 0.826 ns apart (0.949 ns after a scan_clk edge), against 0.6 ns, in 1,098
errors (run full-25's layout, of 83e10ad's RTL: 0.356 ns). A static reading of run
full-35's layout at ss without derates (an OpenROAD session on the final database and
the views' SPEF) puts the dividing gates' outputs between 4.76 and 5.71 ns and the
registers behind them between 5.39 and 5.98 ns: the tree is balanced at the registers,
and the gates stand at different depths above them (1,855 of 2,797 gates more than 0.5
ns before the latest), so no delay cell at the leaves mends it. Not met at ss.

## Open items

Each layout item has its row, best figure and cause in `signoff/pending`.

- Slew: 1 pin at ss over 1.5 ns in run full-37, route_split_110380/A at 2.044 ns, none
  at tt or ff (full-35: 14 pins, 5.271 ns). Its input net runs from wire4124, a buffer in
  the channel between banks 4 and 5 from before the retouch stage, out of the channel's
  north end and round bank 5 through the middle channel, since global routing holds the
  channel between banks 4 and 5 full on met2 and met4. The retouch stage's second round
  made that split, and no round after it reads the net.
- SRAM input transition: 1 of 586 pins over 0.5 ns at ss in full-37, 1.301 ns at bank
  5's din0[31], on a net that the second round's repair on a scaled estimate put south
  of bank 5 for a pin on its north edge (full-35: 5 pins, 0.560 ns).
- The electrical session's splits along a route trust the net's guides. Two nets in each
  round of full-37 were split after the repair on scaled estimates had changed their
  guides (routes read as 0 to 317 um for nets of 0.9 to 2.9 mm), so the split buffer went
  beside the driver; this was not mended.
- Dividing gates with layout delays at ss: 0.826 ns apart in run full-35 against 0.6 ns
  (second acceptance result): the gates stand at different depths above registers that
  the tree balances (above).
- Clock insertion at ss (K1): 5.53 / 5.97 / 5.86 ns and 6.68 ns at clk_ing_o in full-37
  (full-28: 5.12 / 5.34 / 5.19 and 5.85 ns) against 3.5 and 4.0 ns, within the limits at
  ff. The root select takes about 0.7 ns, ten to twelve trunk inverters about 3 ns, the
  balance delay up to 0.7 ns, and the region inverter, gate and leaf about 0.7 ns (read
  on full-24's tree); the ECO's skew and balance delay cells add to the latest sinks. A
  trunk with fewer stages is the next step.
- Clock reach (E7): 304 clock pins beyond 3.4 mm of clk_line in full-37, the farthest
  3,755 um, because the west pins stand 3.6 to 3.8 mm from it. Moving them south met the
  reach in a trial but cost 0.5 ns of setup at global route (runs/place-clock-reach.rst).
- The closing session's repair on RSZ-0074 (dc06d48) and the blocked channels in its
  legalization (eb0bdbf) are in no finished closing session: runs full-36 and full-37
  took run full-35's databases up to the reroute stage, whose closing session is run
  full-34's. A build from an empty folder at the current commit has not been made.
- Build time: run full-34 reached the end of its final session 4 h 39 min after its
  start from an empty folder; run full-35's reroute stage took 23 min, run full-37's
  retouch stage 1 h, finish 1 min and views 7 min, and sign-off 55 min beside
  the project's own checks, so a build from an empty folder takes about 7 to 8 h on this
  machine, more than a session's six hours.
- No non-default routing rule on the clock trunk. Set at the routing stage,
  after the tree's balance, it raised clk_mem's skew at ss from 0.60 to 0.72 ns and left
  37 trunk drivers partially unannotated after the ECO's reroute (run full-26, N9), so
  it was taken out again.
- One control-set and two first-set mutant survivors (listed below).

## Known weaknesses

- Mutants. Of sign-off's first set, `stored_length` of a scheduler stream and
  `next_valid` of the buffer manager, both losing their reset, survive. `next_valid` is
  seen by `tests/xstart/run_xstart.sh`, a four-state run from unknown registers, but
  sign-off's mutant runs are two-state, and every reset that the specification allows
  clears it. `stored_length` is read only through the winner's length, which loads only
  with `head_valid`, and `head_valid` is reset and set by the same load that writes it.
  Of the control set, `commit_ready` stuck at 1 after a switch survives, since it changes
  only registers that are written again before anything reads them. These are arguments,
  not proofs. On 5d5ca36's RTL the draw also held a mutant of the scheduler's group search
  (bit 2 of a release in the tree stuck at 1, survivor 26 in `make ci` on ac1890e), which
  the release-order phase of +test=traffic catches since 35175b0.
- The release-order phase of +test=traffic (every stream due at once, releases 0 to 15 ns
  apart) draws its releases at random, so a stuck release bit shows only when a rival lies
  within reach of it; it caught both readings of survivor 26 on each of 20 seeds tried,
  but no round is built to guarantee it. It tests the low release bits, one frame per
  stream and round, and every gate open, and it does not check the order while heads are
  refilled after a pick.
- A ts_load that moves the time back can meet a frame that the scheduler picked before
  the block saw the jump, so that its first word goes out in an entry where its class is
  closed under the new time (OVERRUN stays 0). The interface does not say how soon after
  a load the start rule applies, and the bench's first-word gate check ignores loads:
  `+test=traffic +seed=22` fails on it (sign-off runs seed 9). The model allows OVERRUN
  one count more for each frame or response on egress when a load moves the time, which
  the interface allows; a forward load that catches a frame picked but not yet on egress
  is not in that allowance.
- The two tests of 5d5ca36's mends run outside sign-off's twelve bench runs (the bench
  allows twelve), so sign-off's mutant runs do not use them. long_short_list sends one
  frame of each length under two lists and does not control the line phase of the
  release. opening_release uses one list shape (a class closed for 5,000 ns, then open),
  releases up to 12 ns after the opening, and no read response at the opening; its
  margin over b6a4288's RTL is 2 cycles, and over the bound 1 cycle.
- Gate control installs at most one list entry every two clk_mem cycles, so after entries
  shorter than 51.2 ns class_open, and with it the release path and OVERRUN's judgement,
  follow the list later than at 1,024 ns intervals, by the bounds that the interface
  (section Gate control list) and the specification (section Release path) give; an entry
  that ends before its bound may never reach class_open. The requirements allow a frame
  under such intervals to wait longer than it needs to.
- The bound runs (tests/bounds) read gate control's and the scheduler's internal signals,
  so they build the bench with BOUNDS_PROBE and run outside sign-off's twelve runs. They
  cover the table's four lists of the re-alignment bound, not the lists that the
  specification leaves unsupported, and no read that becomes ready exactly at a load.
  N2 was seen in probe runs that are not committed.
- The port tests (tests/ports) run outside sign-off's twelve bench runs. resp_stall
  sweeps stalls of 1 to 20 cycles on word 0; on 83e10ad's RTL the wrong data word
  appeared from a 7-cycle stall with the reads back to back, 11 with one idle beat and
  15 with two. load_due sees only the ports, so it requires no start within 120 line
  cycles of the load while the re-alignment lasts about 140; realign_hold checks the
  exact end. Its read case showed the old defect only with 20 or 21 words left in the
  frame ahead, so a change of one cycle in egress's slot request or the time sample would
  need that case checked again. short_list uses lists with every gate open, overrun_pair
  two frames and no response, and limit_order a frame's first cell only.
- The alignment simulation with layout delays annotates only the cells that drive the
  clock gates, since Icarus takes about an hour a corner to read the whole SDF. Setup
  and hold checks are not simulated, and asynchronous reset arcs have no delay in
  OpenSTA's SDF.
- No run checks what breaking the scan entry and exit rules of review findings E2 and E3
  would do; the bench keeps to E2's rule.
- The slew sessions size on the placement estimate, with the nets that read over on
  their extracted wires repaired again on a scaled estimate; a net that the final
  session's antenna rounds or the reroute stage route again after the last repair at ss
  keeps its miss (review M3, N7).
- The ECO and the tree builder repeat exactly only at a fixed thread count.
- The west-port and scan figures in the Liberty are read back, but no chip-level
  analysis with the model is compared with the block's own timing at those ports.
- The LEF abstract obstructs met1 to met4 over the whole outline, the keep-out included,
  so the chip must cut the obstruction where the process monitor goes.
- `time_valid` changes on any clk_line edge, so in zero-delay simulation a header that
  meets the first ts_load is judged against the earlier time; silicon judges it as not
  valid.
- The bench allows twelve runs, so the mid-frame scan entry runs inside the alignment run.
- Why the router finds no access point, in an ECO session, on a reset pin that it had
  routed (DRT-1231, N10) was not traced; each stop costs a routing attempt.
- Why the extraction after the ECO's reroute left trunk nets on the non-default rule
  partially unannotated (N9) was not traced.
- The ECO's incremental global route can lay guides across a bank's corner where its
  repair buffers fill the bank gaps, and its routing writes the database without counting
  markers (review N11); the reroute stage after it repairs such nets and fails on any
  marker left. Its global route of those nets sees the macros but not the other nets'
  wires.
- The closing session's slew and capacitance repair at ss follows its own setup repair,
  and no setup repair follows it; the final session's hold buffers and diodes and the
  reroute stage's routes get no slew repair at ss after them (review N12). Sign-off's
  checks measure what they did. The typical and final sessions repair hold only, and
  hold at tt rests on the typical session alone, before the balance, closing and final
  sessions' cells.
- The balance stage takes each delay cell's delay from a fixed table (0.20 ns for a
  clkbuf_2 at ss) and does not time the pin again after the insertion, so a pin can end
  up to 0.1 ns short of its 0.5 ns target; SRAM clock pins are no partners in its pairs.
- The ECO's sessions write their database whatever markers their routing leaves; only
  the reroute stage, last, fails on a marker; it routes nets whose guides cross a macro,
  or, with none, routes once more when the final session left markers or antenna misses
  (its report missing counts as markers left).
- The skew session balances each domain's leaves against the domain's latest sink on the
  session's own extraction and inserts delay cells only; it does not shorten the latest
  branch, so it cannot lower insertion, and it skips the clock gates and the root select.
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the clock alignment simulation on the RTL and its failure on three bad copies of clock_reset, the four-state simulations on the RTL (after reset, and from unknown registers), the reroute stage's marker count on its cases (tests/reroute: two markers must count 2; seen to fail once on a copy of the stage that counted shorts only, not committed), the port tests and their bad cases (tests/ports: seven runs, and each tests/cases/ports_*.patch must make its own run fail), the flow through placement, `signoff run --early` on the placed database, the shift-capture proof on the placed database (it must pass, and fail on tests/cases/shift_scan_en_low.sdc), and the floorplan check. |
| `make place`, `make cts`, `make route`, `make eco`, `make balance`, `make closing`, `make final`, `make reroute`, `make retouch`, `make finish` | The flow up to that stage, in this order; each stage saves a database under `build/`. `make route` repairs slew and capacitance on the global route with 30% margins and test_mode's and scan_en's case analysis lifted, then routes in detail with no antenna round. `make eco` (`flow/eco.sh`) runs four sessions on the routed database, each extracting its parasitics, repairing and routing in separate OpenROAD sessions. skew: on the routed tree at ss, every clock leaf whose earliest sink comes 0.60 ns or more before its domain's latest gets a delay cell ahead of its driver, if its own latest sink stays at least 0.02 ns before the domain's latest. shift: hold in mode shift at ss. fast: hold in mode func at ff. typical: hold in mode func at tt. `make balance` (flow/balance.tcl) puts a delay cell ahead of each register clock pin whose partners in another domain lead it by more than 0.5 ns at ss, on arrivals without the SDC's derate, within the room that its partners' earliest arrival and its own domain's latest register leave (the longest cell within the room where none meets the need), in `build/balance/`. `make closing` repairs setup (0.05 ns margin) and hold in mode func at ss on the balanced database, then slew and capacitance at ss, in `build/closing/`, so that the last such repair is the slow corner's (review N12): on the placement estimate with 30% margins, with test_mode's and scan_en's case analysis lifted; each net over the limits on the session's extracted wires is then repaired again on the estimate scaled by its ratio of extracted to estimated capacitance, every other net held, a found net whose extracted capacitance exceeds the estimate's more than five times is instead split along its own global route, a buf_16 every 1,200 um of the path from its driver to each load; and the driver of a found net that the scaled repair left whole goes to up to four times its drive, or, at the top of its family, has its net split halfway along its route. New and resized cells of this repair are legalized with the channels of at most 100 um between two macros blocked. A timing repair that stops on RSZ-0074 has the net that the logged message names routed again globally and is repeated; if it stops on that net again, the net is held as it is and the repair repeated with buffering elsewhere (runs/closing-rsz.rst); a repair that still stops is repeated without buffering, and a stop that remains is written to the session's report. `make final` repairs hold at ff once more and makes up to two antenna rounds after its routing. `make reroute` finds the nets whose global-route guides reach more than one routing cell into an SRAM macro, routes them again globally on their own and in detail, and fails if a guide still crosses a macro or the router leaves a marker (review N11); with no such net it routes once more when the final session left markers or antenna misses, and fails on markers left. After its routing, up to four antenna rounds follow while nets break the antenna rule (`flow/antenna.tcl`): each net over the ratio gets a diode beside every gate input it drives that has none within 10 um, and is routed again globally and in detail; the log names the nets left, which sign-off's antenna check judges. `make retouch` runs on the rerouted database, in `build/retouch/`: the balance stage once more, then twice the electrical session at ss (the closing session's slew and capacitance repair alone, on its own extraction) followed by the reroute stage. `make finish` adds fill and writes `build/final/muriqui_hfb.gds` and the layout picture from the retouch stage's database. Every stage of the flow runs in every build. Outside the chain, and still built from their databases: `make slow` (the closing session's setup and hold repair alone, on the shift session's database) and `make electrical` (its slew and capacitance repair alone, on the fast session's database), both in the chain up to bd0019d; `make touchup` (the electrical session once more at ss on the final session's database, in `build/touchup/`), which run full-28 ran with the flow of 6303964. |
| `make views` | Hand-off views in `build/views/`: netlist, LEF, Liberty and SPEF per corner, SDC per mode, one corner a session. The LEF and the Liberty views of the current layout are committed under `views/`, and sign-off's rebuilt check compares them with the ones just built. |
| `make check_views` | Reads every view back (LEF against the layout, Liberty against the block's own timing, SDC slack against the constraints) and then checks that ten damaged copies fail. |
| `make signoff` | Everything to GDS and views, then `signoff run signoff/muriqui_hfb.toml` and, beside it, the project's own checks (clock alignment, four-state, scan shift, clock insertion and skew, clock-tree slew, SRAM input slew, clock reach, the bound runs, shift capture, floorplan, views). `RECORD=1` renews runs/signoff.csv. |

A stage runs again when the content of its inputs changes. `THREADS` sets the thread
count (default 4), and results repeat exactly only at a fixed count. Point `build` at a
scratch folder before a long run.
