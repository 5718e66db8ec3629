# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

![Routed layout of run full-10: met1 to met4 and the outline, SRAMs in two rows, the north-east keep-out empty](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst).
[doc/placement.png](doc/placement.png) shows the cell density of the same run's placement.

## Status

The design is **not signed off**. The RTL is frozen at commit b8bd2a4, and run full-10
took it from a clean clone through placement, the clock trees, routing, fill and GDS to
the views and a whole sign-off run in both modes. That run ended SIGNOFF FAIL. Its
GDS carries setup, slew and capacitance misses that the flow's estimates hid and that
its ECO did not repair in time, so it is a first pass and not a hand-off.

Of sign-off's checks, design, size, structure, equiv, bench, coverage, mutants, placement,
constrained, exceptions and goals passed. rtl, macros, grid, power, ir, drc, lvs, corners
and parasitics failed only because their pending rows, written before the run, had
nothing left to cover, and those rows are gone now. crossings and sdc failed on the
configuration and the shift constraints, which were changed after the run; those two
checks alone, run again on the same layout with the changes (`--only crossings,sdc`),
pass 7 of 7 and 21 of 21.
gatesim, routing, antenna, slack, clocks, electrical and record stay open in
`signoff/pending`. make signoff's own checks ran the clock slew script with a fault (it
stopped on the port-driven clock nets); the fixed script was run on the same layout.

Figures in this file come from run full-10 unless a row names another run. It ran
`make signoff ECO=0 THREADS=8` in a clean clone of 66ac80c, advanced to c14bc3d before
fill and GDS; the commits in between changed only stages that had not yet run, and the
record (runs/full-10.rst) lists them. Every miss stands in `signoff/pending` with its
figure.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written; review findings C1 to C4 and C7 are fixed, each with a bench run; C5, C6 and C8 are open |
| RTL (STREAMS 32), frozen at b8bd2a4 | 78,488 cells at synthesis; outline 3,552.58 x 2,365.96 um (8.405 mm2) at 45.2% starting utilization |
| Bench (12 runs) and reference model | all runs pass on the RTL; on the final netlist 23 of 24 gate-level items pass, and the alignment run fails from the random and all-ones starts (below) |
| Coverage and mutants | pass in CI (coverage joined at RTL freeze); 2 mutant survivors listed below |
| Placement | WNS at ss with ideal clocks +0.31 ns; global route after the tree without overflow |
| Clock trees | built; insertion 6.64 / 8.30 / 9.57 ns (clk_line / clk_mem / clk_ing) at ss against 3.5 and 4.0 ns, missed |
| Detailed routing | 120 met1 spacing markers on the keep-out edge by the router, 15 by sign-off; 2 antenna nets |
| ECO | open: it did not finish (runs/full-10.rst) |
| Timing at ss after extraction | setup WNS -14.14 ns, 3,944 endpoints; hold -0.90 ns; see below |
| GDS, LVS, static IR drop | GDS written; LVS passes; IR drop 0.02% per rail |
| Own checks on the final netlist and layout | clock alignment, four-state and scan shift pass; clock insertion, skew and clock-tree slew miss at both corners |
| CI (`make ci`) | passed on a clean clone with an empty HOME at 04f6f67: 5 passed, 0 failed, 21 min 36 s (8 threads) |

## Targets and results

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | WNS -14.14 ns, 3,944 of 29,013 endpoints | full-10 sign-off | no |
| Hold at ss, tt and ff, routed and extracted | slack not negative | -0.90 / -0.74 / -0.50 ns (func); shift mode -8.38 ns at its ports | full-10 sign-off | no |
| Slew and capacitance | Liberty and 1.5 ns | 45,008 slew and 4,615 capacitance misses at ss | full-10 sign-off | no |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers | 6.64 / 8.30 / 9.57 ns at ss, 2.38 / 3.05 / 3.80 ns at ff (clk_line / clk_mem / clk_ing) | full-10, `scripts/run_clock_skew.sh` | no |
| Clock-tree slew | 1.5 ns at every clock-tree pin | 133 pins over at ss and 132 at ff in each mode, worst 4.44 ns | full-10, `scripts/run_clock_slew.sh` | no |
| Power | for IR drop and the workload | 73.1 mW | full-10 sign-off | measured |
| Skew within a domain and across exchanging domains | 0.6 ns | at ss 4.04 / 2.09 / 3.44 ns within clk_line / clk_mem / clk_ing, up to 3.33 ns across; at ff up to 1.65 and 1.56 ns | full-10, `scripts/run_clock_skew.sh` | no |
| Outline and starting utilization | landscape 3:2 at 45% | 3,552.58 x 2,365.96 um (1.502), 45.2% | full-10 floorplan | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | floorplan check | yes |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as specified | floorplan check, sign-off routing | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains of 1,764 to 1,765, 14,119 scan flops, 2 lockup latches, every bit as shifted in | full-10, `scripts/run_scan_shift.sh` on the final netlist | yes |
| Static IR drop | 3% per rail with 4 mW per SRAM | 0.02% on VPWR and VGND | full-10 sign-off | yes |
| Cell count | about 38,000 planned | 78,488 at STREAMS 32 (111,265 at 64) | synth-size, full-10 | above the estimate, below the ceiling |
| Line and branch coverage | 90% | passes | sign-off coverage | yes |
| Mutants | 26 of 30 and 14 of 20 | passes, 2 survivors listed | sign-off mutants | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | clk_line to clk_mem 1.97 ns (ss) and 0.78 ns (ff), clk_line to clk_ing 3.33 and 1.56 ns | `scripts/run_clock_skew.sh` on full-10 | no |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | 2 resets and 18 scan exits, every one aligned, no runt pulse | `scripts/run_alignment.sh` on full-10's final netlist | yes |

SRAM timing rests on the kit's typical view alone, so every figure that involves an SRAM
path is an estimate. The block is flat, so sign-off's own timing is flat timing and needs
no extra script.

### What full-10 showed

- The flow estimated signal wires with the technology LEF's capacitance, about 0.09
  fF/um, while full-10's extraction gives 0.21 fF/um over 11,316 nets longer than 50 um.
  Placement, the tree and global-route repair therefore met timing on estimates that
  were half the real load, and extraction showed setup -14.14 ns and 45,008 slew misses
  at ss. The next run needs layer resistances and capacitances set to the extraction
  before placement.
- The clk_line leaves are balanced to the divided clocks' mean at ss. The test_mode
  synchronizer is one of them, and its half-cycle path into the bypass select, a
  falling-edge flop on the root, misses setup by -1.75 ns after repair (tt -0.74 ns).
- The ECO's repair_design resized 4,462 cells and its incremental global route of 10,080
  nets did not end in 33 minutes; a try without repair_design stopped with RSZ-0074.
- After a scan exit and full reset, the gate-level alignment run sends an egress word
  outside a frame from two of four starts. Scan fills every flop, which the RTL bench
  cannot do, so a register behind the egress that no reset reaches is the likely cause.
- clk_line and scan_clk drive the two root-select registers with no tree between, which
  sign-off's clock check counts as a miss, and the ingress port registers spread 2.5 ns
  on the clk_ing tree against 1.5 ns allowed.
- Shift-mode port delays were referred to the scan_clk edge instead of the registers'
  mean arrival; constraints/shift.sdc now uses the mean (after the run).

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

## Building

Tools: the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout,
GNU make, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT` (default /opt/pdk).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the clock alignment and four-state simulations on the RTL, the flow through placement, `signoff run --early` on the placed database, and the floorplan check. |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | The flow up to that stage; each stage saves a database under `build/`. The ECO repairs setup and hold on the routed database at ss and then hold at ff, each on its own extraction, and moves the cells that abut the keep-out. `make finish` adds fill and writes `build/final/muriqui_hfb.gds`. |
| `make views` | Hand-off views in `build/views/`: netlist, LEF, Liberty and SPEF per corner, SDC per mode. |
| `make signoff` | Everything to GDS and views, then `signoff run signoff/muriqui_hfb.toml` and the project's own checks (clock alignment, four-state, scan shift, clock insertion and skew, clock-tree slew, floorplan). |

A stage runs again when the content of its inputs changes. `THREADS` sets the thread
count (default 4), and results repeat exactly only at a fixed count. Point `build` at a
scratch folder before a long run.
