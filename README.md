# Muriqui-HFB

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of a TSN bridge chip. It takes
downlink frames from the UE modem on the west edge at 128 bits per clk_ing cycle, stores
them in eight SRAM banks, holds each until its 5GS release time has passed and its
IEEE 802.1Qbv gate is open, and sends it to the 2.5GBASE-T MAC on the east edge at one
32-bit word per 78.125 MHz clk_line cycle. It is one flat sky130hd block, `muriqui_hfb`,
with ten SRAM macros and 32 streams.

![Routed layout of run full-19, the revised clock structure: met1 to met4 and the outline, SRAMs in two rows, the north-east keep-out empty](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the plan review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration [doc/integration.rst](doc/integration.rst).
[doc/placement.png](doc/placement.png) shows the cell density of run full-13's placement.

## Status

The design is **not signed off**. The clock structure has been revised as the
specification now describes (section Clock tree): clk_mem and clk_ing are made by clock
gates on the root clock instead of divider registers, every clock gate is cloned to the
leaves, and one H-tree of inverters carries the root clock to all three domains. The RTL
is frozen again at commit 83e10ad, with the outline unchanged (3,552.58 x 2,365.96 um).

Run full-19 is the first whole layout of the revised structure: make continued full-18's
build from routing (7714a0b, with the ECO fixed in e4fae36) to GDS, views, sign-off and
the project's checks (runs/full-19.rst). It is not a run from a clean checkout.

- Sign-off ended SIGNOFF FAIL with 24 checks passed, among them drc, lvs, routing and
  goals. crossings and clocks failed on the project's configuration only: the clock-pin
  slew at tt now passes, so its pending row had to go, and the scan_out crossing named
  a unit that no longer ends a chain. Both are fixed after the run. antenna (25 nets),
  slack (setup -4.32 ns at ss; hold -0.064 ns at tt and -0.070 ns at ff) and electrical
  (640 slew and 42 capacitance misses at ss) are open, each on its row in
  `signoff/pending`.
- Of the project's checks, alignment, four-state, scan shift, shift capture and
  floorplan pass. Clock insertion and skew, clock-tree slew and SRAM input slew fail.
  Most registers arrive at 5.0 to 5.5 ns at ss, as at the tree stage, but one trunk net
  placed between bank 5 and the descriptor macros routed with 1.09 pF and makes its
  branch about 3 ns late, which sets every clock miss of the run.
- At the tree stage (s6-cts-6), before that net was routed, skew met 0.6 ns at both
  corners and insertion met the limits at ff; insertion at ss (5.14 ns) misses 3.5 and
  4.0 ns after six trunks were tried (runs/cts-structure.rst).
- Runs full-16 to full-18 stopped after global routing with overflow; the causes and
  fixes are in their records.

Figures in this file name their run. CI passed on a clean clone of ee6a8ae with an empty
HOME: 6 passed, 0 failed, 19 min 52 s at 8 threads.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | revised for the clock structure; plan findings C1 to C4 and C7 fixed; C5, C6, C8 bounded in the specification without a covering run; D1 to D7, K1 to K6 and E1 to E8 entered with their coverage |
| RTL (STREAMS 32), frozen at 83e10ad | 79,190 cells at synthesis (full-16); outline kept at the frozen size, 45.2% starting utilization |
| Bench (12 runs) and reference model | all pass on the RTL (sign-off bench check); the mid-frame scan entry (K4) runs ahead of the alignment test |
| Coverage and mutants | pass; two survivors in the first set and four in the control set, listed below |
| Clock tree (revised) | 2,688 gates after cloning, 12 inverter stages; at the tree stage insertion 5.14 ns at ss and 1.92 ns at ff, skew at most 0.48 ns (s6-cts-6); routed, one slow trunk branch (full-19) |
| Global routing (revised) | full-16: 1,932 overflows; full-17 and full-18: 2,783; trial on full-18's tree with met1 and met2 reduced by 0.30 and 0.20: none |
| Detailed routing, ECO, GDS, sign-off (revised) | full-19: no routing marker; DRC and LVS pass; SIGNOFF FAIL with 24 passed, crossings and clocks failing on configuration (fixed), antenna, slack and electrical open |
| Last sign-off runs | full-19 (revised structure, continued build): SIGNOFF FAIL, 24 passed; full-13 (old structure, clean checkout): SIGNOFF OPEN, 24 passed |

## Targets and results

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Egress throughput | 2.5 Gb/s | 2.500 Gb/s | bench `+test=workload` on 83e10ad | yes |
| Release time to first egress word, no contention | at most 18 clk_line cycles | 11 cycles | bench `+test=latency` on 83e10ad | yes |
| Setup at ss_100C_1v60, routed and extracted | slack not negative | -4.32 ns, 182 endpoints on the scheduler's search tree (old structure: +0.33 ns) | full-19 (full-13) sign-off | no |
| Hold at ss, tt and ff, routed and extracted | slack not negative | met at ss; -0.064 ns at tt (7 endpoints) and -0.070 ns at ff (1) in mode func, -0.017 ns at tt in mode shift | full-19 sign-off | no |
| Slew and capacitance | Liberty and 1.5 ns | 640 slew and 42 capacitance misses at ss, worst 9.2 ns | full-19 sign-off | no |
| SRAM input transition | 0.5 ns at ss | 409 of 586 pins over, worst 5.84 ns | full-19, `scripts/sram_slew.tcl` | no |
| Clock insertion delay | 3.5 ns clk_line, 4.0 ns through the dividers, SRAM pins and clk_ing_o included | routed: 8.08 / 8.67 / 6.94 ns at ss and 3.05 / 3.24 / 2.62 ns at ff (clk_line / clk_mem / clk_ing), clk_ing_o 7.04 and 2.72 ns, set by one slow trunk branch; tree stage: 5.14 ns at ss, 1.92 ns at ff | full-19 and s6-cts-6, `scripts/run_clock_skew.sh` | ff only |
| Skew within a domain and across exchanging domains | 0.6 ns | routed: 0.41 / 3.71 / 1.76 ns within at ss, up to 3.52 ns across; 0.17 / 1.41 / 0.69 ns within at ff; tree stage: under 0.5 ns at both corners | full-19 and s6-cts-6, `scripts/run_clock_skew.sh` | tree stage only |
| Clock-tree slew | 1.5 ns at every clock-tree pin | one pin over: clock_trunk_322/A, 3.24 ns at ss and 1.54 ns at ff | full-19, `scripts/run_clock_slew.sh` | no |
| Clock-pin slew at tt | 150 ps (sign-off's clock check) | none over (full-13: 844) | full-19 sign-off | yes |
| Power | for IR drop and the workload | 100.27 mW (old structure: 76.41 mW) | full-19 sign-off | measured |
| Outline and starting utilization | landscape 3:2 at 45%, die 8,400,000 to 8,410,000 um2 | 3,552.58 x 2,365.96 um (8,405,262 um2), 45.2% | floorplan check, full-17 | yes |
| North-east keep-out | about a tenth, no cells, macros or signal routing | 10.0%, empty, blocked on met1 to met4 | floorplan check | yes |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as specified | floorplan check | yes |
| Scan | 8 chains, clock gates on every bank and unit | 8 chains, every bit as shifted in (old structure) | full-13, `scripts/run_scan_shift.sh` | yes, old structure |
| Static IR drop | 3% per rail with 4 mW per SRAM | within the limit (sign-off's ir check passed) | full-19 sign-off | yes |
| Cell count | about 38,000 planned | 78,176 by sign-off's count at STREAMS 32 | full-19 sign-off | above the estimate, below the ceiling |
| Line and branch coverage | 90% | passes | sign-off coverage on 83e10ad | yes |
| Mutants | 26 of 30 and 14 of 20 | passes; survivors listed below | sign-off mutants on 83e10ad | yes |
| Cross-domain skew at both corners (first acceptance result) | within 0.6 ns | routed: clk_line to clk_mem 3.52 / 1.30 ns, clk_line to clk_ing 1.64 / 0.65 ns, clk_mem to clk_line 0.30 / 0.11 ns (ss / ff); under 0.5 ns at the tree stage | full-19 and s6-cts-6 | no, on the routed layout |
| Clock alignment after reset and scan exit (second acceptance result) | same clk_line edge | every reset, domain reset and scan exit aligned, no runt pulse, in zero delay (RTL) and unit delay (synthesized netlist); with SDF delays of the tree stage the gate outputs of one edge lie within 0.390 ns at ss and 0.152 ns at ff | `scripts/run_alignment.sh` on 83e10ad; `scripts/run_alignment_sdf.sh` on s6-cts-6 | yes, not yet on a routed layout |

SRAM timing rests on the kit's typical view alone, so every figure that involves an
SRAM path is an estimate. The block is flat, so sign-off's own timing is flat timing and
needs no extra script.

Mode shift times the scan paths only. With scan_en at 1 every scan flop loads SCD, and
the kit's Liberty gives the D checks no condition on SCE, so the shift constraints
declare the paths into the scan flops' D pins false. `scripts/shift_capture.tcl` is the
proof: on a placed or final layout, SCE is at logic 1 under those constraints at every
scan flop, and each scan flop master's next-state function loads SCD when SCE is 1. It
fails on tests/cases/shift_scan_en_low.sdc, where scan_en is held low.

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

### Known weaknesses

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
- Review findings E1 (the SRAM inputs' 0.5 ns is not enforced by the flow), E6 (dout
  wire against its 27.56 fF limit) and E7 (nothing keeps clock sinks within 3.4 mm of
  clk_line; 222 pins lay beyond it in full-16's placement) are open.
- The alignment simulation with layout delays (`scripts/run_alignment_sdf.sh`, K6)
  annotates only the 10,599 cells that drive the clock gates, since Icarus takes about
  an hour a corner to read the whole SDF; it has run on the tree stage with estimated
  wires (gate outputs of one edge within 0.390 ns at ss and 0.152 ns at ff), not on a
  routed layout. Setup and hold checks are not simulated, asynchronous reset arcs
  have no delay in OpenSTA's SDF, and unit gates whose enables come from registers
  without reset are unknown in scan, so their pulses there are not judged.
- No run checks what breaking the scan entry and exit rules of review findings E2 and E3
  would do; the bench keeps to E2's rule.
- Placement timing of the revised RTL is worse than full-13's (-4.76 ns on clk_line,
  the egress overrun counter, against -1.35 ns); repair after the tree reached -1.09 ns
  in full-17.
- `time_valid` changes on any clk_line edge, so in zero-delay simulation a header that meets
  the first ts_load is judged against the earlier time; silicon judges it as not valid.
- The bench allows twelve runs, so the mid-frame scan entry runs inside the alignment run.
- The flow's wire model is fitted to full-10's routed layout and has not been fitted to
  a layout of the revised clock structure.
- RSZ-0032's count of hold buffers is not the number of cells added: full-11's shift
  session on a copy reported 1 and added 1,971. Hold-buffer counts in the run records
  are the repair's own figures.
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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the clock alignment simulation on the RTL and its failure on three bad copies of clock_reset, the four-state simulations on the RTL (after reset, and from unknown registers), the flow through placement, `signoff run --early` on the placed database, the shift-capture proof on the placed database (it must pass, and fail on tests/cases/shift_scan_en_low.sdc), and the floorplan check. |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | The flow up to that stage; each stage saves a database under `build/`. The ECO (`flow/eco.sh`) runs three sessions on the routed database: hold in mode shift at ss, setup, hold and slew in mode func at ss, and hold in mode func at ff, then one antenna round. Each session extracts its parasitics, repairs and routes in separate OpenROAD sessions. `make finish` adds fill and writes `build/final/muriqui_hfb.gds`. |
| `make views` | Hand-off views in `build/views/`: netlist, LEF, Liberty and SPEF per corner, SDC per mode. |
| `make signoff` | Everything to GDS and views, then `signoff run signoff/muriqui_hfb.toml` and, beside it, the project's own checks (clock alignment, four-state, scan shift, clock insertion and skew, clock-tree slew, SRAM input slew, shift capture, floorplan). `RECORD=1` renews runs/signoff.csv; `ECO=0` takes fill and GDS from the routed database, as run full-11 did. |

A stage runs again when the content of its inputs changes. `THREADS` sets the thread
count (default 4), and results repeat exactly only at a fixed count. Point `build` at a
scratch folder before a long run.
