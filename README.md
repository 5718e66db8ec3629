# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

![Routed layout of run full-11: met1 to met4 and the outline, SRAMs in two rows, the north-east keep-out empty](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst).
[doc/placement.png](doc/placement.png) shows the cell density of the same run's placement.

## Status

The design is **not signed off**. The RTL is frozen at commit b8bd2a4. Run full-11 took
it from a clean clone through placement, the clock trees and routing. Its ECO stopped
in detailed routing, so the run went on from the routed database to fill, GDS, the
views, a whole sign-off run in both modes and the project's own checks. The ECO stage
is open, so `make signoff` as committed (with the ECO) does not yet reach GDS.

With the flow's wire model fitted to extraction, setup at ss after extraction came to
-0.11 ns on 6 endpoints, where full-10 read -14.14 ns on 3,944. Routing has no marker
and global routing no overflow. Sign-off's first pass ended SIGNOFF FAIL with 20 checks
passed. Of its other failures, gatesim, routing and record had only stale pending rows,
and crossings lacked one entry; the second pass ran on the same layout with those mended.
The misses that stand are in `signoff/pending`: setup and hold (slack), slew and
capacitance (electrical), ingress port skew and clock-pin slew at tt (clocks), 6 antenna
nets and one npc.2 marker (drc). A third whole pass on the same layout, at 1bcf1ef,
ended SIGNOFF OPEN: 24 checks passed, and those five stand on their pending rows. Of the
project's own checks, clock insertion, skew and clock-tree slew miss.

Figures in this file come from run full-11 unless a row names another run. The run and
the commits that its clone took in are recorded in runs/full-11.rst, and the figures of
its first sign-off pass in runs/signoff.csv. Every miss stands in `signoff/pending` with
its figure.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written; review findings C1 to C4 and C7 are fixed, each with a bench run; C5, C6 and C8 are open |
| RTL (STREAMS 32), frozen at b8bd2a4 | 78,488 cells at synthesis; outline 3,552.58 x 2,365.96 um (8.405 mm2) at 45.2% starting utilization |
| Bench (12 runs) and reference model | all runs pass on the RTL, and every gate-level run passes on the synthesized and final netlists from all four starts |
| Coverage and mutants | pass in CI; 2 mutant survivors listed below |
| Placement | WNS at ss with ideal clocks -1.79 ns (clk_mem), on the fitted wire model; global route after the tree without overflow |
| Clock trees | built; insertion 6.17 / 8.68 / 8.47 ns (clk_line / clk_mem / clk_ing) at ss against 3.5 and 4.0 ns, missed; 2.21 / 3.12 / 3.08 ns at ff, met |
| Detailed routing | no marker by the router or by sign-off; 6 antenna nets |
| ECO | open: its repair reached setup +0.33 ns and hold +0.05 ns at ss, but its detailed routing stopped with DRT-1010 on nets it had not touched |
| Timing at ss after extraction, without the ECO | setup WNS -0.11 ns, 6 endpoints; hold -1.09 ns (func), -1.43 ns (shift) |
| GDS, LVS, DRC, static IR drop | GDS written; LVS passes; one npc.2 marker; IR drop 0.023% per rail |
| Own checks on the final netlist and layout | clock alignment, four-state, scan shift and floorplan pass; clock insertion and skew miss at both corners, clock-tree slew at ss |
| CI (`make ci`) | passed on a clean clone with an empty HOME at fb4d549: 5 passed, 0 failed, 23 min 59 s (8 threads); later commits change a comment of the ECO stage and documents |

## Targets and results

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | WNS -0.11 ns, 6 of 28,998 endpoints | full-11 sign-off | no |
| Hold at ss, tt and ff, routed and extracted | slack not negative | -1.09 / -0.83 / -0.49 ns (func); shift mode -1.43 ns at the west inputs | full-11 sign-off | no |
| Slew and capacitance | Liberty and 1.5 ns | 1,222 slew and 139 capacitance misses at ss, led by SRAM pins on one tie cell each | full-11 sign-off | no |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers | 6.17 / 8.68 / 8.47 ns at ss, 2.21 / 3.12 / 3.08 ns at ff (clk_line / clk_mem / clk_ing) | full-11, `scripts/run_clock_skew.sh` | ff only |
| Clock-tree slew | 1.5 ns at every clock-tree pin | one pin over at ss (1.97 ns) in each mode, none at ff | full-11, `scripts/run_clock_slew.sh` | no |
| Power | for IR drop and the workload | 75.55 mW | full-11 sign-off | measured |
| Skew within a domain and across exchanging domains | 0.6 ns | at ss 3.80 / 2.77 / 2.50 ns within clk_line / clk_mem / clk_ing, up to 2.66 ns across; at ff up to 1.39 and 0.98 ns | full-11, `scripts/run_clock_skew.sh` | no |
| Outline and starting utilization | landscape 3:2 at 45% | 3,552.58 x 2,365.96 um (1.502), 45.2% | full-11 floorplan | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | floorplan check | yes |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as specified | floorplan check, sign-off routing | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains of 1,764 to 1,765 flops, every bit as shifted in | full-11, `scripts/run_scan_shift.sh` on the final netlist | yes |
| Static IR drop | 3% per rail with 4 mW per SRAM | 0.020% on VPWR, 0.023% on VGND | full-11 sign-off | yes |
| Cell count | about 38,000 planned | 78,488 at STREAMS 32 (111,265 at 64) | synth-size, full-11 | above the estimate, below the ceiling |
| Line and branch coverage | 90% | passes | sign-off coverage | yes |
| Mutants | 26 of 30 and 14 of 20 | passes, 2 survivors listed | sign-off mutants | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | clk_line to clk_mem 2.66 ns (ss) and 0.98 ns (ff), clk_mem to clk_line 0.79 and 0.27 ns, clk_line to clk_ing 2.45 and 0.93 ns | `scripts/run_clock_skew.sh` on full-11 | no |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | every reset and scan exit aligned, no runt pulse | `scripts/run_alignment.sh` on full-11's final netlist | yes |

SRAM timing rests on the kit's typical view alone, so every figure that involves an SRAM
path is an estimate. The block is flat, so sign-off's own timing is flat timing and needs
no extra script.

### What full-11 showed

- Fitting the wire model to extraction closed most of the gap between the flow and
  sign-off. Global route estimated -0.28 ns of setup, and extraction read -0.11 ns.
- The ECO's detailed routing stops with DRT-1010 on nets that the ECO did not touch,
  while a session that only runs global and detailed routing does not. Taking those nets'
  wires away and routing again stopped on 200, 88, 42, 26, 13, 8, 6, 4, 1, 1 and then 92
  nets in eleven attempts, and rerouting the changed cells' row neighbours too did not
  change the first list. Until the cause is found the ECO cannot finish, so its tie cells,
  hold buffers and slew repair are not in the GDS.
- At ss the clock path ahead of the divided trees takes about 3 ns by itself (the port,
  the root clock gate and OR gate, the divider register and the bypass mux). A tree over
  this die then cannot meet 4.0 ns there, and balancing clk_line to the divided clocks
  puts it at 6.2 ns. At ff all insertion delays are within their limits.
- Excluding the test_mode synchronizer from the balance removed its half-cycle setup
  miss, but it makes clk_line's own skew 3.80 ns, since that register now clocks at the
  root tree's arrival.
- The delay cells ahead of the leaf buffers and the split leaves took the clock-pin
  slew misses at tt from 6,734 to 962 pins, and the clock-tree slew misses at ss from
  133 pins to one.
- Synthesis leaves one tie cell for each value, and the high one drives 42 SRAM pins
  (9.1 ns of slew at ss).
- The gate-level alignment failure of full-10 came from the bench. Its scan exit asserted
  the resets and enabled the egress check on the clk_line edge at which the check judged
  the word sampled before it, while the block still held shifted state. The resets now
  fall 1 ns after the edge, as in the bench's other reset tasks.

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
