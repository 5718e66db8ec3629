# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

<img src="doc/layout.png" width="480" alt="Routed layout of run full-28 (RTL of b6a4288): met1 to met4 and the outline, SRAMs in two rows with the descriptor pair above, the north-east keep-out empty">

The picture is run full-28's final layout, of b6a4288's RTL, the last layout finished.

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst). Each layout
run has a record under [runs/](runs/runs.rst); earlier layouts' status and findings are
in those records, in runs/history.rst and in runs/releases.rst.

## Status

The design is **not signed off**, and no layout of the current RTL has finished here.
`make signoff` on 78ee31e from a clean checkout reached sign-off and failed on
two items that `signoff/pending` did not list: 6 nets over the antenna ratio on met3 (up
to 1,311 against 400), and three record figures, since runs/signoff.csv holds run
full-28's figures, of b6a4288's RTL (cell area 1.1425e6 against 1.1034e6 um2, excepted
endpoints 18,974 against 18,380, power 101.34 against 98.09 mW). The reroute stage, the
last to route, now makes up to four antenna rounds while nets break the rule. Run full-34
(runs/full-34.rst) builds 5d5ca36's RTL with that flow from an empty folder; it had not
reached sign-off when these figures were written, so the record is not renewed and its
three figures stand in `signoff/pending`; so does the antenna check, since that run's
reroute stage had 5 nets over the ratio after two of its four rounds. Runs full-33 and full-34 read the same figures
up to the closing session: setup -0.68 ns at ss on the closing session's extraction, a
setup repair stopped on RSZ-0074 that fell back to sizing and pin swaps, and pairs
across clk_line and clk_mem up to 1.110 ns apart at ss after the balance stage. The last
layout finished here is run full-28's, of b6a4288's RTL (SIGNOFF FAIL,
runs/full-28.rst), whose RTL has both defects that 5d5ca36 mends; the layout rows below
are its figures and stand only for that RTL, and the committed views are its views.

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

CI passed on 78ee31e (4,589 s). It has not run on the later commits, which change the reroute stage, documents, run records and `signoff/pending`.

## Targets and results

Function rows are of 5d5ca36's RTL. Layout rows are of run full-28's layout, of
b6a4288's RTL, the last that finished (see Status).

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` on 5d5ca36 (`make ci` on fa17b0c) | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` on 5d5ca36 (`make ci` on fa17b0c) | yes |
| Release as the class opens (review N16) | the same bound; intervals of 1,024 ns or more | at most 17 cycles over 84 frames released 0 to 12 ns after an opening in every line phase (16 / 17 / 16 / 17 by phase; b6a4288's RTL: 19) | `tests/ports/run_ports.sh` (opening_release) on 5d5ca36 | yes |
| Frames and reads under lists of short entries (review N3) | every gate open: first word within 18 cycles of the release | 8 x 400, 600 and 700 ns and 32 x 100 ns: frames within 11 cycles, the read's response in 19; frames of 64, 800, 1,500 and 2,048 bytes under 32 x 100 ns and 32 x 175 ns: within 10 to 11 cycles (b6a4288's RTL: under 32 x 100 ns no frame of 800 bytes or more left) | `tests/ports/run_ports.sh` (short_list, long_short_list) on 5d5ca36 | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | met in both modes, worst +0.366 ns | full-28 sign-off (b6a4288) | yes |
| Hold at ss, tt and ff, routed and extracted | slack not negative | met at every corner in both modes, worst +0.063 ns | full-28 sign-off (b6a4288) | yes |
| Slew and capacitance | Liberty and 1.5 ns | 1 slew pin at ss, wire8486/A with 2.103 ns; no capacitance miss, none at tt or ff | full-28 sign-off (b6a4288) | no |
| SRAM input transition | 0.5 ns at ss | every one of 586 pins within, worst 0.452 ns | full-28, `scripts/sram_slew.tcl` | yes |
| Antenna | every net within the kit's ratio | no net over | full-28 sign-off (b6a4288) | yes |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers, SRAM pins and clk_ing_o included | 5.12 / 5.34 / 5.19 ns at ss (clk_line / clk_mem / clk_ing), clk_ing_o 5.85 ns at ss; within the limits at ff | full-28, `scripts/run_clock_skew.sh` | ff only |
| Skew within a domain and across exchanging domains | 0.6 ns | clk_mem 0.71 ns at ss; every other figure within 0.6 ns at ss, every figure at ff | full-28, `scripts/run_clock_skew.sh` | no |
| Clock pins within reach of clk_line | about 3.4 mm, Manhattan | 239 pins over, the farthest 3,737 um (ingress at the west pins) | full-28, `scripts/clock_reach.tcl` | no |
| Clock-tree slew | 1.5 ns at every clock-tree pin | worst 0.549 ns at ss | full-28, `scripts/run_clock_slew.sh` | yes |
| Clock-pin slew at tt and port skew | 150 ps; port skew 1.2 ns (sign-off's clocks check) | clocks passes | full-28 sign-off (b6a4288) | yes |
| Power | for IR drop and the workload | 98.09 mW | full-28 sign-off (b6a4288) | measured |
| Static IR drop | 3% per rail with 4 mW per SRAM | within the limit (sign-off's ir check passed) | full-28 sign-off (b6a4288) | yes |
| DRC, LVS and routing | clean | drc, lvs and routing pass | full-28 sign-off (b6a4288) | yes |
| Outline and starting utilization | landscape 3:2 at 45%, die 8,400,000 to 8,410,000 um2 | 3,552.58 x 2,365.96 um (8,405,262 um2), 45.2% | floorplan check and sign-off goals (full-28) | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | floorplan check (full-28) | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains, every bit as shifted in | full-28, `scripts/run_scan_shift.sh` | yes |
| Hand-off views | read back; Liberty with every port's arcs; rebuilt equal to the committed ones | `make check_views` passes on full-28's views; sign-off's rebuilt check was not run on them after they were committed | full-28 | read back only |
| Line and branch coverage | 90% | lines 99.6%, branches 98.8% | `signoff run --only lock,design,bench,coverage,mutants` on 5d5ca36's RTL (`make ci` on fa17b0c) | yes |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | the same run | yes |
| Gate-list re-alignment and stale-drop bounds (review C5, C6) | the specification's formula and table; 2^24 ns + 1,019.2 ns | 84 / 138 / 174 / 264 cycles against 87 / 141 / 180 / 275 (with a commit pending 150 / 204 / 240 / 330 against 157 / 211 / 250 / 345); drop at most 2^24 ns + 881 ns | `tests/bounds/run_bounds.sh` on 5d5ca36 | yes |
| No start during a re-alignment (review C8) | no frame or response starts, held gate state | held state and OVERRUN pass; a head that the load makes due waits for the end of the re-alignment (144 line cycles) and then for its gate (N1) | `tests/bounds/run_bounds.sh` and `tests/ports/run_ports.sh` (load_due) on 5d5ca36 | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | not measured on a layout of 5d5ca36 (see Acceptance results) | none finished | open |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | in zero delay on 5d5ca36's RTL: every reset, domain reset and scan exit aligned, no runt pulse; with layout delays not measured on a layout of 5d5ca36 | `scripts/run_alignment.sh` in `make ci` (`make ci` on fa17b0c) | RTL only |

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

Both results are to be measured on the final layout of 5d5ca36's RTL: cross-domain skew by
`scripts/run_clock_skew.sh` with the views' SPEF at ss and ff, and the clock alignment
after reset and scan exit by `scripts/run_alignment.sh` on its netlist and
`scripts/run_alignment_sdf.sh` with its layout delays at ss and ff. No such layout has
finished, so neither is given here. The last layout on which both were
measured is full-25's, of 83e10ad's RTL (runs/full-25.rst).

## Open items

Each layout item has its row, best figure and cause in `signoff/pending`.

- No layout of 5d5ca36's RTL has finished here, so no layout figure above is of the
  current RTL, no acceptance result is measured on it, and sign-off has not run on it
  here. A build of 78ee31e from a clean checkout reached sign-off elsewhere.
- Record: runs/signoff.csv holds run full-28's figures, of b6a4288's RTL. Cell area,
  excepted endpoints and power moved past 2% on 5d5ca36's RTL and stand in
  `signoff/pending` with the figures of that run until a build of 5d5ca36's RTL
  reaches sign-off here with `--record`.
- Antenna: the reroute stage's antenna rounds converge slowly. In run full-34 it found 19
  nets over the ratio after its routing, 6 after the first round and 5 after the second
  (a run of 78ee31e, with one round, ended with 6, up to 1,311 against 400 on met3), so
  the item stands in `signoff/pending`. Why the passes lay such met3 runs was not traced.
- Setup: the closing session's setup repair stops on RSZ-0074 at egress's slot_req when
  the balance stage has put a delay cell ahead of that register (runs full-32 and
  full-33). The Tcl error carries only the code, so the mend of 18bb791 finds no net to
  route again and repeats the repair without buffering; the net must be read from the
  log for that mend to work. Why slot_req's global route is incomplete was not traced.
  Moving the electrical session's repair ahead of detailed routing took setup at the
  closing session from -5.22 to -0.68 ns at ss; no extraction after the closing
  session's routing has been read.
- Skew across domains: in run full-33 the balance stage found clock_reset's mem_up, a
  clk_line register at 5.480 ns at ss that launches into every clk_mem register, with
  room for no delay cell while clk_mem's latest register read 6.590 ns (0.29 ns later
  than the skew session's reading): pairs up to 1.110 ns apart against 0.6 ns. The skew
  session's delay cells push clk_mem's latest register out; the balance stage can only
  delay the early side within its own domain's latest.
- Markers: no ECO session fails on the markers that its routing leaves (runs full-33
  and full-34: 19 after the closing session; full-34's final session left none); the
  reroute stage, last, fails on markers left, and in run full-34 its routing left none.
- Build time: from an empty folder, run full-34 reached the end of its final session
  4 h 39 min after its start (tree 22 min, routing stage 1 h 18 min, ECO 50 min,
  balance 15 min, closing 25 min, final 1 h 29 min with two antenna rounds), and its
  reroute stage had run 1 h 1 min, through two of its antenna rounds, when these figures were
  written; with finish, views (about 20 min) and sign-off
  (about 55 min) a build takes more than a session's six hours on this machine.
- Clock insertion at ss (K1): 5.12 / 5.34 / 5.19 ns and 5.85 ns at clk_ing_o on full-28's
  routed layout against 3.5 and 4.0 ns, within the limits at ff. The root select takes
  about 0.7 ns, ten to twelve trunk inverters about 3 ns, the balance delay up to 0.7 ns,
  and the region inverter, gate and leaf about 0.7 ns (read on full-24's tree). A trunk
  with fewer stages is the next step.
- clk_mem's skew at ss, 0.71 ns in full-28 against 0.6 ns: extraction spread the arrivals
  that the tree stage had balanced on the placement estimate. The ECO's skew session
  (71b20c2) puts delay cells ahead of the early leaves; on run full-32's balance-stage
  database it read 0.590 ns at ss, with little margin; no finished layout has measured
  it. Insertion there read 5.50 / 5.94 / 5.82 ns and 6.64 ns at clk_ing_o, later than
  full-28's.
- Slew: 1 slew pin at ss in full-28 (wire8486/A, 2.103 ns), which the retouch stage's
  electrical session at ss did not find on its own extraction; full-27's worst was
  1.972 ns. The ECO now splits long nets whose driver is at the top of its family
  (71b20c2; 21 such splits in full-30's electrical session); no finished run has
  measured it.
- Clock reach (E7): 239 clock pins beyond 3.4 mm of clk_line in full-28, because the west
  pins stand 3.6 to 3.8 mm from it. Moving them south met the reach in a trial but cost
  0.5 ns of setup at global route (runs/place-clock-reach.rst).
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
| `make place`, `make cts`, `make route`, `make eco`, `make balance`, `make closing`, `make final`, `make reroute`, `make finish` | The flow up to that stage, in this order; each stage saves a database under `build/`. `make route` repairs slew and capacitance on the global route with 30% margins and test_mode's and scan_en's case analysis lifted, then routes in detail with no antenna round. `make eco` (`flow/eco.sh`) runs four sessions on the routed database, each extracting its parasitics, repairing and routing in separate OpenROAD sessions. skew: on the routed tree at ss, every clock leaf whose earliest sink comes 0.60 ns or more before its domain's latest gets a delay cell ahead of its driver, if its own latest sink stays at least 0.02 ns before the domain's latest. shift: hold in mode shift at ss. fast: hold in mode func at ff. typical: hold in mode func at tt. `make balance` (flow/balance.tcl) puts a delay cell ahead of each register clock pin whose partners in another domain lead it by more than 0.5 ns at ss, within the room that its partners' earliest arrival and its own domain's latest register leave, in `build/balance/`. `make closing` repairs setup (0.05 ns margin) and hold in mode func at ss on the balanced database, then slew and capacitance at ss, in `build/closing/`, so that the last such repair is the slow corner's (review N12): on the placement estimate with 30% margins, with test_mode's and scan_en's case analysis lifted; each net over the limits on the session's extracted wires is then repaired again on the estimate scaled by its ratio of extracted to estimated capacitance, every other net held, and the driver of a found net that the scaled repair left whole goes to up to four times its drive, or, at the top of its family, gets a buf_8 halfway to its farthest load. A timing repair that stops on RSZ-0074 has the net that the logged message names routed again globally and is repeated; if it stops on that net again, the net is held as it is and the repair repeated with buffering elsewhere (runs/closing-rsz.rst); a repair that still stops is repeated without buffering, and a stop that remains is written to the session's report. `make final` repairs hold at ff once more and makes up to two antenna rounds after its routing. `make reroute` finds the nets whose global-route guides reach more than one routing cell into an SRAM macro, routes them again globally on their own and in detail, and fails if a guide still crosses a macro or the router leaves a marker (review N11); with no such net it routes once more when the final session left markers or antenna misses, and fails on markers left. After its routing, up to four antenna rounds follow while nets break the antenna rule (`flow/antenna.tcl`): each net over the ratio gets a diode beside every gate input it drives that has none within 10 um, and is routed again globally and in detail; the log names the nets left, which sign-off's antenna check judges. `make finish` adds fill and writes `build/final/muriqui_hfb.gds` and the layout picture. Every stage of the flow runs in every build. Outside the chain, and still built from their databases: `make slow` (the closing session's setup and hold repair alone, on the shift session's database) and `make electrical` (its slew and capacitance repair alone, on the fast session's database), both in the chain up to bd0019d; `make touchup` (the electrical session once more at ss on the final session's database, in `build/touchup/`) and `make retouch` (the electrical session and the reroute once more, on the rerouted database, in `build/retouch/`), which run full-28 ran with the flow of 6303964. |
| `make views` | Hand-off views in `build/views/`: netlist, LEF, Liberty and SPEF per corner, SDC per mode, one corner a session. The LEF and the Liberty views of the current layout are committed under `views/`, and sign-off's rebuilt check compares them with the ones just built. |
| `make check_views` | Reads every view back (LEF against the layout, Liberty against the block's own timing, SDC slack against the constraints) and then checks that ten damaged copies fail. |
| `make signoff` | Everything to GDS and views, then `signoff run signoff/muriqui_hfb.toml` and, beside it, the project's own checks (clock alignment, four-state, scan shift, clock insertion and skew, clock-tree slew, SRAM input slew, clock reach, the bound runs, shift capture, floorplan, views). `RECORD=1` renews runs/signoff.csv. |

A stage runs again when the content of its inputs changes. `THREADS` sets the thread
count (default 4), and results repeat exactly only at a fixed count. Point `build` at a
scratch folder before a long run.
