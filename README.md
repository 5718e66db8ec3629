# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

![Routed layout of runs full-12 and full-13 (the same layout): met1 to met4 and the outline, SRAMs in two rows, the north-east keep-out empty](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst).
[doc/placement.png](doc/placement.png) shows the cell density of the same run's placement.

## Status

The design is **not signed off**. The RTL is frozen at commit b8bd2a4. Run full-13 was
one uninterrupted `make signoff THREADS=8 RECORD=1` in a clean clone of f012269 with an
empty build folder: it went through placement, the clock trees, routing, the ECO, fill,
GDS, the views, a whole sign-off run in both modes at every corner and the project's own
checks, without a restart (3 h 11 min). It reproduced run full-12 figure for figure, with
a byte-identical final DEF (runs/full-13.rst). Sign-off ended SIGNOFF OPEN: 24 checks
passed, and antenna, slack, clocks and electrical are open, each only on its row in
`signoff/pending`. Of the project's own checks, clock insertion and skew (the first
acceptance result) and clock-tree slew fail and are listed there too; clock alignment
(the second acceptance result), four-state, scan shift, shift capture and the floorplan
check pass. make exits non-zero on those two failures.

Setup is met at every corner (+0.33 ns at ss after extraction), hold at ss in both
modes, and DRC, LVS, routing, the clock-tree check and the ingress port skew pass. The
misses that stand are in `signoff/pending`: hold at tt (-0.060 ns, 4 endpoints) and ff
(-0.032 ns, 7 endpoints) on release-scheduler scan paths; 447 slew and 37 capacitance
misses at ss, led by SRAM write-data pins behind buf_1 hold buffers that the ECO's ff
session added after its slew repair at ss; 844 clock pins over 150 ps of slew at tt;
and 2 antenna nets.

The flow files at the head of the branch (build scripts, constraints, Makefile) are those
of f012269, so full-13 is the head's run. Two runs tried changes after it. Run full-14, a
clean clone of b82f835, split clock leaves wider than 200 um and stopped at detailed
routing (DRT-0352: global routing overflowed on met3 and met4, the clock layers); its
clock-tree database routed globally without overflow once the clock layers were widened
to met2-met4 (runs/full-14.rst). Run full-15 ran a five-session ECO (hold at tt and a last
slew repair at ss added, buffers for the endpoints that hold repair leaves) on a copy of
full-13's build; its slow session's wire limit rerouted 4,560 nets and routing converged
slowly, so it was stopped before GDS (runs/full-15.rst). Both changes were taken back out
of the head and stay in the history.

Figures in this file come from run full-13 (the same as full-12's) unless a row names
another run. The figures of its sign-off pass are in runs/signoff.csv.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written; review findings C1 to C4 and C7 are fixed, each with a bench run; C5, C6 and C8 are open |
| RTL (STREAMS 32), frozen at b8bd2a4 | 78,488 cells at synthesis (sign-off's count: 78,478); outline 3,552.58 x 2,365.96 um (8.405 mm2) at 45.2% starting utilization |
| Bench (12 runs) and reference model | all runs pass on the RTL, and every gate-level run passes on the synthesized and final netlists |
| Coverage and mutants | pass in CI; 2 mutant survivors listed below |
| Placement | WNS at ss with ideal clocks -1.79 ns (clk_mem); each constant load has its own tie cell; scan_en buffered at its pin |
| Clock trees | built; insertion 6.16 / 9.18 / 8.14 ns (clk_line / clk_mem / clk_ing) at ss against 3.5 and 4.0 ns, missed; 2.22 / 3.24 / 2.95 ns at ff, met |
| Detailed routing | no marker by the router; DRC clean in sign-off; 2 antenna nets |
| ECO | three sessions (hold in mode shift at ss; setup, hold and slew at ss; hold at ff) and one antenna round, each routed in sessions of its own; it routes to the end. A five-session ECO (full-15) was stopped in its second session's routing and is not in the head |
| Timing after extraction | setup WNS +0.33 ns at ss; hold met at ss in both modes, -0.060 ns at tt and -0.032 ns at ff |
| GDS, LVS, DRC, static IR drop | GDS written; LVS passes; DRC clean; IR drop 0.020% (VPWR) and 0.023% (VGND) |
| Own checks on the final netlist and layout | clock alignment, four-state, scan shift, shift capture and floorplan pass; clock insertion and skew miss at both corners, clock-tree slew at ss |
| CI (`make ci`) | passed on a clean clone of 14d8673 with an empty HOME: 6 passed, 0 failed, 19 min 55 s (8 threads); later commits change only documents |

## Targets and results

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | WNS +0.33 ns | full-13 sign-off | yes |
| Hold at ss, tt and ff, routed and extracted | slack not negative | met at ss in both modes; -0.060 ns at tt (4 endpoints) and -0.032 ns at ff (7 endpoints) in both modes | full-13 sign-off | no |
| Slew and capacitance | Liberty and 1.5 ns | 447 slew and 37 capacitance misses at ss, led by SRAM write-data pins behind the ECO's ff hold buffers | full-13 sign-off | no |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers | 6.16 / 9.18 / 8.14 ns at ss, 2.22 / 3.24 / 2.95 ns at ff (clk_line / clk_mem / clk_ing); clk_ing_o 7.87 and 2.85 ns | full-13, `scripts/run_clock_skew.sh` | ff only |
| Clock-tree slew | 1.5 ns at every clock-tree pin | two pins over at ss (worst 3.04 ns) in each mode, none at ff | full-13, `scripts/run_clock_slew.sh` | no |
| Clock-pin slew at tt | 150 ps (sign-off's clock check) | 844 of 14,144 pins over, worst 660 ps | full-13 sign-off | no |
| Power | for IR drop and the workload | 76.41 mW | full-13 sign-off | measured |
| Skew within a domain and across exchanging domains | 0.6 ns | at ss 3.76 / 3.13 / 1.94 ns within clk_line / clk_mem / clk_ing, up to 3.16 ns across; at ff 1.38 / 1.15 / 0.78 ns within, up to 1.09 ns across | full-13, `scripts/run_clock_skew.sh` | no |
| Outline and starting utilization | landscape 3:2 at 45% | 3,552.58 x 2,365.96 um (1.502), 45.2% | floorplan check | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | floorplan check | yes |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as specified | floorplan check, sign-off routing | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains, 14,119 scan flops, every bit as shifted in | full-13, `scripts/run_scan_shift.sh` on the final netlist | yes |
| Static IR drop | 3% per rail with 4 mW per SRAM | 0.020% on VPWR, 0.023% on VGND | full-13 sign-off | yes |
| Cell count | about 38,000 planned | 78,488 at STREAMS 32 (111,265 at 64) | synth-size, full-13 | above the estimate, below the ceiling |
| Line and branch coverage | 90% | passes | sign-off coverage | yes |
| Mutants | 26 of 30 and 14 of 20 | passes, 2 survivors listed | sign-off mutants | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | clk_line to clk_mem 3.16 ns (ss) and 1.09 ns (ff), clk_mem to clk_line 1.08 and 0.39 ns, clk_line to clk_ing 1.59 and 0.59 ns | `scripts/run_clock_skew.sh` on full-13 | no |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | every reset and scan exit aligned, no runt pulse | `scripts/run_alignment.sh` on full-13's final netlist | yes |

SRAM timing rests on the kit's typical view alone, so every figure that involves an SRAM
path is an estimate. The block is flat, so sign-off's own timing is flat timing and needs
no extra script.

Mode shift times the scan paths only. With scan_en at 1 every scan flop loads SCD, and
the kit's Liberty gives the D checks no condition on SCE, so the shift constraints
declare the paths into the scan flops' D pins false. `scripts/shift_capture.tcl` is the
proof: on the final layout, SCE is at logic 1 under those constraints at all 14,119 scan
flops, and each scan flop master's next-state function loads SCD when SCE is 1. It fails
on tests/cases/shift_scan_en_low.sdc, where scan_en is held low.

### What full-13 to full-15 showed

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

### What full-12 showed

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

### Known weaknesses

- Two mutants survive: `stored_length` of one scheduler stream and `next_valid` in the buffer
  manager, both losing their reset. No port shows them in any run; that they cannot be
  seen is an argument, not a proof.
- Review findings C5, C6 and C8 are open (the re-alignment bound with very short
  entries, the stale-drop bound, overruns during a re-alignment). Backward time
  corrections beyond 25 ns still re-align (C4's fix covers 0 to 127 ns steps).
- The scan-exit fix narrows the race between test_mode and scan_clk at the scan clock
  gate to the difference of their delays to it; it was checked with unit delays on
  full-10's netlist, not with extracted delays.
- `time_valid` changes on any clk_line edge, so in zero-delay simulation a header that meets
  the first ts_load is judged against the earlier time; silicon judges it as not valid.
- The bench allows twelve runs, so the three new runs replaced repeated seeds of
  traffic, resets and gates.
- The flow's wire model is fitted to full-10's routed layout. A layout that puts more of
  its wire on met1 and met2 or on met3 and met4 moves the fit, and no later run has been
  fitted again.
- The bench's scan exits all start between frames. A scan entry while a frame is being
  sent would have shown full-10's bench fault on the RTL too, and no run does that yet.
- RSZ-0032's count of hold buffers is not the number of cells added: full-11's shift
  session on a copy reported 1 and added 1,971. Hold-buffer counts in the run records
  are the repair's own figures.
- The hold fixes for tt and the slew repair after the ff session (full-15's ECO) have
  not run to the end: the head keeps full-13's ECO, whose misses stand in
  signoff/pending.
- Hold repair at global route stopped at -2.69 ns on an ingress scan path in full-12,
  where a session of its own on the saved database read +0.17 ns; the cause is not
  traced.

## Building

Tools: the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout,
GNU make, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT` (default /opt/pdk).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the clock alignment and four-state simulations on the RTL, the flow through placement, `signoff run --early` on the placed database, the shift-capture proof on the placed database (it must pass, and fail on tests/cases/shift_scan_en_low.sdc), and the floorplan check. |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | The flow up to that stage; each stage saves a database under `build/`. The ECO (`flow/eco.sh`) runs three sessions on the routed database: hold in mode shift at ss, setup, hold and slew in mode func at ss, and hold in mode func at ff, then one antenna round. Each session extracts its parasitics, repairs and routes in separate OpenROAD sessions. `make finish` adds fill and writes `build/final/muriqui_hfb.gds`. |
| `make views` | Hand-off views in `build/views/`: netlist, LEF, Liberty and SPEF per corner, SDC per mode. |
| `make signoff` | Everything to GDS and views, then `signoff run signoff/muriqui_hfb.toml` and, beside it, the project's own checks (clock alignment, four-state, scan shift, clock insertion and skew, clock-tree slew, shift capture, floorplan). `RECORD=1` renews runs/signoff.csv; `ECO=0` takes fill and GDS from the routed database, as run full-11 did. |

A stage runs again when the content of its inputs changes. `THREADS` sets the thread
count (default 4), and results repeat exactly only at a fixed count. Point `build` at a
scratch folder before a long run.
