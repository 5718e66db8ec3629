# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

![Placement density of run full-2: standard cells in grey, SRAMs in blue, north-east keep-out empty](doc/placement.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The RTL, the bench and the flow through the clock tree
are in place; routing, GDS and a whole sign-off run are still open. The RTL is not frozen,
because three findings of the review of the changes (C3, C4, C7 in the plan review) call for
RTL changes in gate control and the scheduler.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written; the review table names a covering run for every plan finding |
| RTL, every unit at full size (STREAMS 32) | done; 78,472 cells at synthesis |
| Bench (12 runs, 5.4 s) and reference model | all runs pass; sign-off's lock, design, bench, coverage and mutants checks pass |
| Constraints (func, shift) | `signoff run --early` on the placed database: lock, constrained, exceptions, sdc and placement pass |
| Flow to placement | met at ss_100C_1v60 with ideal clocks (WNS 0.00 ns) |
| Clock tree | built; timing met after the tree, insertion and skew targets missed |
| Routing, GDS, views, whole sign-off run | open: global routing of full-2 ran out of its overflow iterations in this session (runs/) |
| Clock alignment and four-state simulations | pass on the RTL; on the placed netlist four-state passes and alignment fails 3 of 20 scan exits (signoff/pending) |
| Scan shift simulation | passes on the placed netlist: 8 chains, 14,119 scan flops, every bit as shifted in |

The figures below come from the runs named in each row, and runs/runs.rst gives the commit of each run. Open items
with their figures stand in `signoff/pending`.


## Targets and results

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` | yes |
| Setup at ss_100C_1v60, placed, ideal clocks | slack not negative | WNS 0.00 ns (clk_line +0.10, clk_mem +3.61, clk_ing +8.23) | full-2 place | yes |
| Setup and hold after the clock tree (flow's estimate) | not negative; hold also at the fast corner | setup +0.02 ns, hold +0.07 ns at ss, +0.09 ns at ff | full-2 cts | yes, before routing |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers | 3.67 / 6.29 / 6.80 ns (clk_line / clk_mem / clk_ing) at ss | full-3 cts, estimated parasitics | no |
| Skew within a domain and across exchanging domains | 0.6 ns | within clk_mem 1.11, clk_ing 4.49 (before leaf balancing of moved gates), across up to 3.3 ns at ss | full-3 cts | no |
| Outline and starting utilization | landscape 3:2 at 45% | 3,552.12 x 2,365.96 um (1.501), 45.2% | full-2 floorplan | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | floorplan check on full-2 | yes |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as specified | floorplan check | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains of 1,764 to 1,765 flops, 2 lockup latches; sdlclkp on every unit and SRAM; every chain flushed | full-2 place, `scripts/run_scan_shift.sh` on its netlist | yes, on the placed netlist |
| Static IR drop | 3% per rail with 4 mW per SRAM | not measured | | open |
| Cell count | about 38,000 planned | 78,472 at STREAMS 32 (111,265 at 64) | synth-size | above the estimate, below the ceiling |
| Line and branch coverage | 90% | passes | sign-off coverage | yes |
| Mutants | 26 of 30 and 14 of 20 | passes, 2 survivors listed | sign-off mutants | yes |
| Cross-domain skew at both corners (acceptance) | within target | see clock rows | | no |
| Clock alignment after reset and scan exit (acceptance) | same clk_line edge | RTL: 20 phase combinations pass; placed netlist: 3 scan exits pass one extra full scan_clk pulse | `scripts/run_alignment.sh` on the RTL and on full-2's placed netlist | no on the netlist |

SRAM timing rests on the kit's typical view alone, so every figure that involves an SRAM
path is an estimate. The block is flat, so sign-off's own timing is flat timing and needs
no extra script.

### Known weaknesses

- Two mutants survive: `stored_length` of one scheduler stream and `next_valid` in the buffer
  manager, both losing their reset. No port shows them in any run; that they cannot be
  seen is an argument, not a proof.
- Review findings C3 to C8 are open (a commit before the first time load, the pause after a
  small time correction, the re-alignment bound with very short entries, the stale-drop
  bound, a stale head bypassing its gate after a backward time load, overruns during a
  re-alignment).
- The bypass select and the root mux's scan side sample test_mode without a synchronizer,
  so a test_mode fall within about 1 ns of a scan_clk edge can pass one more scan_clk
  pulse, or leave a flop metastable. The fix is a synchronized copy of test_mode for each.
- The scan stitching gave each lockup latch's output net the latch's own name, which a
  Verilog reader rejects. The flow now names the net with a `_q` suffix; the placed netlist
  of full-2 was checked with the nets renamed by hand.
- `time_valid` changes on any clk_line edge, so in zero-delay simulation a header that meets
  the first ts_load is judged against the earlier time; silicon judges it as not valid.
- CI took 22 minutes on a clean clone with an empty HOME (8 threads), slightly over the
  20 minutes aimed at, most of it in placement and the mutant runs.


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
