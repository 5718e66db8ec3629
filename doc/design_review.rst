===========================
Muriqui-HFB design review
===========================

Before design work started, the plan was given to reviewers who had not written it, with
nothing but the requirements beside it, and they tried to break it. They walked concrete
cases through it one step at a time and reported only faults they could demonstrate,
each with the case that fails. The plan was corrected afterwards. R1 to R12 come from
that review. R13 to R17 come from a second review of the plan, which worked five more
cases. Every finding but R12 led to a fix. Each row gives the fix,
or the reason for making none, and what covers it: a testbench run (``+test=NAME``), one
of our scripts (``scripts/run_alignment.sh`` simulates clock alignment after reset and
scan exit, ``scripts/clock_skew.tcl`` measures insertion and skew at both corners after
the clock tree), or a run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Sharing the descriptor entries out per stream gives each stream four at 64
       streams. A stream of 1,500-byte frames that waits 25 us then drops about one
       frame in three, with 80 cells still free.
     - A descriptor lives at its frame's first cell. A stream's frames are linked in a
       next-frame table of 128 entries of 7 bits, with head and tail pointers per
       stream.
     - ``+test=gates``, in which one stream keeps twelve frames queued and all of them
       leave in their window
   * - R2
     - high
     - A 2,048-byte frame released 1 us after its header passes the header check, is
       queued about 6.6 us later and leaves some 450 cycles late without being counted.
     - A second late check runs at queueing and compares the release with the time plus
       QUEUE_LEAD_NS. A frame that fails is dropped as DROP_QLATE and its cells are
       freed.
     - ``+test=drops`` for releases that pass during reception, ``+test=latency`` for
       releases just after queueing, each sent within 18 cycles
   * - R3
     - high
     - A guard band sized for the longest frame (about 6.7 us) keeps a 5 us window of
       64-byte frames shut and idles the line before every close. Read responses ignored
       the gates.
     - Each head is checked with its own length plus the pick-to-start lead. Responses
       take the same check in CTRL.resp_class, and no frame is picked while one is
       ready.
     - ``+test=gates``, where twelve 64-byte frames must all leave in a 5 us window, and
       OVERRUN compared with the model at the end of every run, zero unless the MAC
       stalls beyond its allowance
   * - R4
     - medium
     - Because every frame spends a beat on its header, ingress payload tops out at 2.48
       Gb/s with 2,048-byte frames and 1.875 Gb/s with 60-byte ones, so a long-run
       egress average stays below 2.5 Gb/s.
     - The bench measures egress_gbps only while due frames are queued and eg_ready
       stays high. The specification gives the ingress ceiling.
     - ``+test=workload``, which queues a backlog of due frames and prints FIGURE
       egress_gbps
   * - R5
     - medium
     - With an up counter as divider, clk_ing rises when clk_mem falls. The two divided
       clocks then share no rising edge, and paths from clk_mem to clk_ing are left with
       12.8 ns.
     - A down counter held at 00 in reset and test mode, so both clocks rise on the step
       from 00 to 11. The generated clocks in the constraints match it.
     - ``scripts/run_alignment.sh`` on the RTL and the netlist, and ``+test=alignment``,
       after reset and after scan exit
   * - R6
     - high
     - rst_ing_n asserted about 1 ns ahead of a clk_mem edge clears hand-off registers
       that the buffer manager samples at different times. A cell leaves the free list
       without being linked and is lost, and neither STA nor the crossing check can see
       it.
     - rst_mem_n and rst_ing_n are synchronized on clk_line and act only one clk_line
       cycle after a common edge of the clocks, together with the neighbours' quiesce
       actions. Only rst_line_n is asynchronous.
     - ``+test=resets``, which resets each domain at each phase of the divided clocks
       in mid-traffic and checks after each that every counter matches and all 128
       cells are free again
   * - R7
     - high
     - Until the first ts_load after rst_line_n the time is close to 0, and the 40-bit
       compare, which wraps, shows about half of the heads as due together. A head held
       back for more than 2\ :sup:`39` ns appears not due.
     - time_valid is cleared by rst_line_n and set by ts_load, and frames are dropped
       while it is 0. Releases 2\ :sup:`38` ns or more ahead are dropped at the header.
       A head due for 2\ :sup:`38` ns is dropped as stale, by the scheduler's winner
       check or, behind a closed gate, by a scan that flags it within 2\ :sup:`24` ns
       more, so no head lives to 2\ :sup:`39` ns.
     - ``+test=drops``, with frames before the first ts_load and a forward ts_load jump
       that makes heads stale
   * - R8
     - high
     - Without a limit per stream, eight 2,048-byte frames of one stream whose gate is
       closed use up all 128 cells, and the frames of every other stream are dropped.
     - Each stream's cell count is checked against CELL_LIMIT at every allocation.
     - ``+test=drops``, in which one class stays closed and its stream fills up while
       the other streams go on flowing
   * - R9
     - medium
     - Writing new entries into the list that is running can close a class part way
       through its window, so a frame already picked is sent into a closed gate.
     - Admin and operating lists. A commit copies the admin list at a switch instant at
       a cycle start.
     - ``+test=gates``, which rewrites and commits the list under traffic and checks
       that nothing is still being sent when its gate closes or the list switches
   * - R10
     - medium
     - If test_mode falls during a high phase of clk_line the root clock glitches, and
       the two divider bits may come out of their hold on different edges, so clk_ing_o
       has a high phase of only 12.8 ns.
     - A glitch-free root mux, and the divider hold released by a two-flop copy of
       test_mode on clk_line.
     - ``+test=alignment``, which leaves test mode at seven phases relative to clk_line
       and scan_clk, and ``scripts/run_alignment.sh``
   * - R11
     - high
     - A divider placed at the die centre sends bank 0's clock 3.1 mm, of which 1.8 mm
       runs back toward the edge, and it arrives after about 4.3 ns at ss against a 4.0
       ns limit. Holding the skew then drags clk_line beyond 3.5 ns.
     - The root mux and divider are next to the clk_line pin at the south middle, and
       the descriptor macros sit directly above the north bank row. Insertion was
       estimated for every group of clock pins before the floorplan was frozen
       (specification, section Sizes and margins).
     - ``scripts/clock_skew.tcl`` at both corners. The dry run cts-dry found the divided
       clocks at about 5.7 ns and run full-13 at 9.18 ns, so this is still open (K1).
   * - R12
     - none
     - The cell limit lies far above the estimate, and nothing in the limits bounds
       clock latency or skew.
     - No change. The cell limit is twice the estimate, because the synthesis settings
       alone can move the count by half, and STREAMS is chosen to land nearest 38,000.
       The latency and skew figures of the sign-off command omit SRAM clock pins and
       clk_ing_o, so our own script measures insertion and skew.
     - runs synth-64, synth-32-delay, synth-32-area and place-32-area, which set
       STREAMS, and ``scripts/clock_skew.tcl``, which make signoff runs
   * - R13
     - high
     - The guard band covered the frame's words and the fixed pick-to-start lead only. A
       MAC that holds eg_ready low for its preamble, FCS and gap pushes the end of a
       frame past its gate's close.
     - Fixed. need_ns adds two stall allowances of STALL_CYCLES = 8, one for the frame
       ahead and one for this frame. The MAC may stall at most 8 cycles per frame, and
       longer stalls show in OVERRUN.
     - ``+test=gates`` and ``+test=traffic``, with eg_ready stalls of up to 8 cycles per
       frame, frames that just fit before a close, and OVERRUN compared with the model
   * - R14
     - high
     - A frame passes its gate check, then a commit replaces the list at once and closes
       the frame's class while it is being sent.
     - Fixed. The switch instant lies at least 8,192 ns after the commit, which is more
       than the 7,280 ns a 2,048-byte frame can hold the line, and it counts as a close
       for every class from the commit on.
     - ``+test=gates``, with a commit under traffic, a 2,048-byte frame that falls due
       4.5 us before the switch and must wait until after it, and a 64-byte frame that
       must leave before it
   * - R15
     - high
     - An asynchronous reset of the divider while clk_ing is high ends the high phase
       early, so clk_ing_o gives the modem a runt pulse.
     - Fixed. The divider has no reset. Two-flop copies of the reset and of test_mode
       hold it, and the hold steps through the normal counter states, so no high phase
       is cut short. The bypass muxes switch only while both inputs are low, so scan
       entry and exit cut no pulse either.
     - ``+test=alignment`` and ``+test=resets``, with rst_line_n asserted at each
       divider phase, scan exits at seven phases, and every clk_ing_o pulse width
       checked
   * - R16
     - high
     - Reads fill the response queue while resp_class is closed. If ingress waited for
       queue space, the write that opens the class or changes CTRL could never arrive,
       and the block would hang.
     - Fixed. ing_ready is never held for responses. With all four entries taken, a
       further read gets no response and increments RESP_DROP. A response whose class is
       closed does not hold frames back.
     - ``+test=responses``, in which seven reads meet a closed class, four wait, three
       are counted in RESP_DROP, frames keep flowing, and a commit then opens the
       class
   * - R17
     - medium
     - A commit changes the cycle time and its switch falls on a boundary of the old
       cycle. Counting the new cycles from the old base, or letting the old list run to
       its next boundary, cuts or stretches the first new cycle.
     - Fixed. S is taken from the admin base and cycle only. The new list begins with
       entry 0 at S and counts its cycles from S in the new cycle time, and the old
       cycle ends at S.
     - ``+test=gates``, with a commit that changes the cycle time from 40 us to 30 us,
       whose switch instant and following windows are checked. That switch falls inside
       an old cycle. A switch exactly on an old cycle start is not run.

Review of the changes after the plan
====================================

The RTL changed the plan in six places: the three-row egress buffer, the scheduler's
winner-only due check and stale scan, gate-list re-alignment after a time load, the
timing of the divided-domain resets, the scan bypass on the gated scan clock, and
STREAMS 32. A review of these changes worked cases through them from the requirements and
the specification alone. C1, C2, C3, C4 and C7 were fixed in the RTL, and each fix has a
bench run of its own that fails on the RTL before the fix. The others stay open and are
listed with the project's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C1
     - high
     - rst_ing_n took effect at the end of line phase 0, half-way through a hand-off
       from clk_ing to clk_mem. The cleared ingress registers then had about 8 ns to
       settle through the buffer manager's beat logic before the capturing clk_mem edge.
       Static timing does not follow clear arcs, and zero-delay simulation sees a clean
       value.
     - Fixed. The ingress domain changes at the end of line phase 2, after the clk_mem
       edge that takes its last hand-off.
     - ``+test=resets`` (resets at each phase, free plus used cells equal 128)
   * - C2
     - medium
     - The memory domain went into reset while ing_ready, a clk_ing register, was still
       1, so the west port accepted a beat with the logic behind it in reset.
     - Fixed. The memory domain is marked down one clk_ing cycle before its reset
       asserts, so ingress has closed ing_ready by then.
     - ``+test=resets``
   * - C3
     - high
     - A commit made before the first ts_load computes its switch instant in the
       pre-load time. The first load then puts the switch about 1.7e18 ns in the past,
       and the operating list steps through old segments one per clk_mem cycle, which
       would take days.
     - Fixed. Every time jump restarts a pending commit as a COMMIT write would, so S
       is found in the loaded time. A switch can then lie at most one time step behind
       the time, and no separate re-alignment at the switch is needed.
     - ``+test=commit_before_time``
   * - C4
     - medium
     - Any time correction, even of a few ns, starts a re-alignment that holds every
       class for 1.8 to 4 us, so a frame released just after it misses the 18-cycle
       release bound by a wide margin.
     - Fixed. A step of 0 to 127 ns between two clk_mem samples of the time is a small
       correction, which the running position follows as a normal step. Larger moves,
       and backward corrections beyond 25 ns, still re-align.
     - ``+test=small_correction``
   * - C5
     - low
     - With very short entries (for example 32 entries of 40 ns) the re-alignment takes
       about 270 clk_mem cycles, more than the stated bound, and a ts_load during the
       switch-instant division has no stated outcome.
     - Open. The specification, section Gate control, states the bound as a formula
       of the list's length and cycle time, and the lists it leaves out: at 32 entries
       a list averaging under about 87 ns per entry may never re-align, and one at 51.2
       ns or less cannot be followed at all. A ts_load during a commit's division
       restarts the commit, and a re-alignment then waits about 70 cycles for it.
     - ``tests/bounds/run_bounds.sh``, run realign_bound: the longest re-alignment
       after forward loads at three points of the cycle took 84, 138, 174 and 264
       clk_mem cycles for the table's four lists (bounds 87, 141, 180 and 275), and
       150, 204, 240 and 330 with a commit pending (157, 211, 250 and 345)
   * - C6
     - low
     - A head stale behind a closed gate is dropped up to about 1 us after the stated
       2^24 ns, from the scan's revisit time and the pipeline.
     - Open, documentation only. The specification, section Scheduler, states the
       bound: 2\ :sup:`24` ns plus one scan round of STREAMS clk_mem cycles (819.2 ns
       at 32 streams) plus about 200 ns after the head turns stale.
     - ``tests/bounds/run_bounds.sh``, run stale_bound: over 32 streams and every scan
       phase the latest drop came 2\ :sup:`24` ns + 881 ns after the head turned stale,
       against 2\ :sup:`24` ns + 1,019.2 ns
   * - C7
     - low
     - A head flagged as stale skips its gate check. If a time load moves time back
       before its drop, it can be picked and sent with its class closed.
     - Fixed. A flagged winner is never picked. It is dropped when the exact check finds
       it stale, and otherwise its flag is cleared and it waits for its gate again.
     - ``+test=stale_back``
   * - C8
     - low
     - During a re-alignment class_open holds its old value, so a frame whose gate
       closed because of a forward time load is not counted in OVERRUN.
     - Open. The specification, section Gate control, states that egress judges the
       held gate state until the re-alignment has caught up, so such a frame is not
       counted, and that no frame starts meanwhile.
     - ``tests/bounds/run_bounds.sh``, run realign_hold: class_open held and OVERRUN 0
       for a frame sent across a forward load, and no start of a head that the load
       makes due (N1)

Review of the clock revision
============================

Run full-13 missed the clock targets by far (K1 below), and the clock structure was
revised: the divided clocks are now made by clock gates on the root clock, placed at the
leaves under one trunk (specification, sections Clocks, Root select and test mode, and
Clock tree). The revision went through the same kind of review, from the requirements
and the revised plan alone, with each case checked against the kit's Liberty tables and
the SRAM LEF.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - D1
     - high
     - Dividing gates with the counter held at 00 in reset, the step before the common
       edge, keep both enables high. clk_mem, clk_ing and clk_ing_o then pulse on every
       clk_line edge through a block reset, and the modem gets 78 MHz. Closing the gates
       in test mode instead leaves no divided pulse in scan capture, because SCE
       follows scan_en alone.
     - The hold keeps the counter at 00 and turns both dividing enables off. Test mode
       forces both enables high, for shift and for capture.
     - ``scripts/run_alignment.sh``: no divided pulse after the third clk_line edge of
       a reset, the first pulses on one edge after reset and scan exit, and every
       scan_clk pulse on all three domains in shift and in capture
   * - D2
     - medium
     - About 20 gate clones on one 400 um tap load a clkbuf_16 with about 0.27 pF. It
       takes about 0.6 ns at ss with 0.42 ns of slew, beyond its line in the budget and
       far beyond 150 ps at tt.
     - A region buffer between each tap and its clones, driving a few clones within
       about 100 um, with 0.43 ns in the budget.
     - ``scripts/run_clock_skew.sh`` and ``scripts/run_clock_slew.sh`` at ss and ff,
       and sign-off's clocks check at tt
   * - D3
     - medium
     - Dividing gates at the root put a second gate on every divided path, 3.65 ns
       against 3.15 ns for clk_line at ss. The 0.5 ns offset shrinks to about 0.15 ns
       at ff, so no balance holds the cross-domain skew at both corners, and a matching
       gate on clk_line breaks 3.5 ns.
     - None at the root. The phase enters the enable of each cloned gate at the leaves,
       and one trunk serves all three domains.
     - ``scripts/run_clock_skew.sh``, cross-domain pairs at ss and ff on the final
       layout
   * - D4
     - medium
     - The generated clocks on the bypass muxes match nothing once the muxes are gone.
       A gate clone without a definition leaves its registers on clk_line, which gives
       the SRAM read 6.4 ns instead of 19.2 ns, and -divide_by 2 would put the falling
       edge at 12.8 ns instead of 6.4 ns.
     - Generated clocks with -edges {1 2 5} and {1 2 9} on the output of every gate of
       each domain, found by name and read again after cloning. The multicycle on unit
       enables has its reason in the constraints and in the specification, section
       Clock tree.
     - sign-off's sdc, constrained and exceptions checks, CI's check for constraints
       that match nothing, and ``scripts/run_alignment.sh``, which checks at every
       clk_line edge that each dividing enable was high exactly when its clock rose
   * - D5
     - low
     - An SRAM clock pin behind a gate alone arrives about 0.3 ns before the register
       clusters behind a gate and a leaf buffer at ss (0.13 ns at ff), half the skew
       limit.
     - Each SRAM clock pin's gate copy gets the same leaf stage with a matched load.
     - ``scripts/run_clock_skew.sh``, which counts SRAM clock pins in their domain
   * - D6
     - medium
     - With ingress in the north-west corner, its clock pins lie about 4.1 mm from the
       clk_line pin at the south middle, about 3.8 ns at ss with the region level. That
       is over 3.5 ns for any clk_line register that must match them and leaves 0.2 ns
       under 4.0 ns.
     - The trunk was built as an H-tree that reaches every region through the same
       number of stages, so distance from clk_line no longer sets a pin's insertion.
       Moving the west pins to the central channel was tried (run full-16) and taken
       back, since placement then crowded the channel and global routing overflowed.
     - ``scripts/run_clock_skew.sh`` at ss, which reads one insertion for all domains
       (runs, cts-structure)
   * - D7
     - low
     - The plan put every SRAM signal pin on a horizontal edge, but each bank has clk0,
       csb0, web0 and addr0[2:8] on met3 on its west edge and csb1 and addr1[2:6] on
       its east edge.
     - The plan and the specification (section Floorplan) are corrected. The gaps
       between bank columns carry these wires and the clk0 gate copies.
     - the floorplan check, and global routing overflow at the bank edges in the run
       table

Findings from the first whole run
=================================

Run full-13, the first whole run from a clean checkout, met setup at ss but left the
findings below. K1 led to the clock revision above. The others are open.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - K1
     - high
     - Insertion at ss was 6.16, 9.18 and 8.14 ns on clk_line, clk_mem and clk_ing and
       7.87 ns at clk_ing_o, against 3.5 and 4.0 ns. Skew reached 3.76 ns within a
       domain and 3.16 ns between exchanging domains, and 844 clock pins were over 150
       ps at tt. The divider register and bypass mux cost about 1.5 ns before any tree,
       each unit gate drove three or four levels, and trunks ran round SRAM rows (775
       um of rib with 0.61 pF and 3.04 ns of slew).
     - The clock revision (D1 to D7), with the budget per group of clock pins in the
       specification, section Clock tree.
     - ``scripts/run_clock_skew.sh``, ``scripts/run_clock_slew.sh`` and sign-off's
       clocks check. Run full-21: most registers at 5.2 to 5.75 ns at ss, skew within
       clk_line 0.42 ns, but one trunk wire across the north SRAM row makes a branch
       2.3 ns late (7.89 ns, 2.70 ns of skew in clk_mem). Run full-22, with the trunk in
       the channels (L1): insertion 6.60 / 7.14 / 6.52 ns at ss and within the limits at
       ff, skew within clk_mem 1.37 ns at ss (its SRAM pins) and 0.64 ns at ff, so K1
       stays open
   * - K2
     - medium
     - The SRAM model is characterized up to 0.04 ns of input transition, and its
       tables are flat, so every setup and access figure at a slower input is
       extrapolated. The constraints allow 1.5 ns, 37 times that, and full-13 had 447
       slew misses at ss, the worst 6.0 ns at bank 4's din0[14] behind a buf_1 hold
       buffer.
     - Every SRAM input pin is held to 0.5 ns at ss, as derived in the specification,
       section Sizes and margins, and no buf_1 drives one beyond a short stub.
     - ``scripts/sram_slew.tcl`` in make signoff's own checks, with the flow's run-time
       Liberty holding the pins to 0.5 ns for repair. Run full-21: 2 of 586 pins over,
       the worst 0.63 ns (full-19: 409, 5.84 ns). Run full-22: none over, the worst
       0.472 ns at bank 4's addr0[4]. Run full-23: 5 over, the worst 1.240 ns at bank
       6's addr1[5], on address nets whose new drivers from the slew session stand in
       the bank gaps and the strip above the middle row (M1), so K2 is open again
   * - K3
     - medium
     - Two mutants survive every bench run: stored_length of a scheduler stream and
       next_valid of the buffer manager without their reset. No run tells a register
       that is reset from one that merely starts at 0 or keeps its old value.
     - A four-state run that starts every register unknown and goes through resets,
       frames and a memory-domain reset in mid-traffic. For stored_length, which is
       read only while its head is valid, a run that exposes the mutant or a written
       reason that it is equivalent.
     - ``tests/xstart/run_xstart.sh`` for next_valid, which fails with its reset
       removed. stored_length: not covered yet
   * - K4
     - medium
     - Every scan entry in the bench starts between frames. With the clock revision as
       first written, test_mode forced the dividing enables high at once while the root
       still carried clk_line, so clk_mem, clk_ing and clk_ing_o pulsed at clk_line's
       rate for up to two cycles, a test_mode edge near a root edge could cut a pulse,
       and no run entered test mode during a transfer.
     - The forcing now starts with the synchronized copy of test_mode and ends with
       test_mode itself. A bench run enters test mode three times while a frame leaves
       on egress, at several phases of clk_line, shifts, leaves test mode, applies
       rst_line_n and checks egress, the clock shape and normal traffic afterwards.
     - ``+test=alignment``, which runs the mid-frame scan entry ahead of the alignment
       test, since sign-off takes twelve bench runs
   * - K5
     - low
     - C5, C6 and C8 are open, and the specification gave no bound for them. With the
       walker supplying one segment every two clk_mem cycles, C5 is worse than its row
       said: a list of 32 entries of 40 ns is never followed at all.
     - The bound of each is stated in the specification (sections Scheduler and Gate
       control), and the rows C5, C6 and C8 point to it.
     - not covered yet
   * - K6
     - medium
     - The alignment result rests on zero-delay simulation of the RTL and unit-delay
       simulation of the netlist. With the dividing gates at the leaves, clk_mem and
       clk_ing come from different gate clones, so whether they rise on one clk_line
       edge depends on the real delays of the tree.
     - Run the alignment simulation on the final netlist with SDF at ss and ff, and
       judge the edges within the skew limit.
     - ``scripts/run_alignment_sdf.sh`` with OpenSTA's SDF in Icarus, on the 10,599
       cells that drive the clock gates (the full SDF takes about an hour a corner to
       annotate). On the tree stage of s6-cts-6 with estimated wires, the gate outputs
       of one edge spread 0.390 ns at ss and 0.152 ns at ff; it fails on an SDF with one
       gate clone 2 ns late. On run full-21's routed layout with the views' SPEF it
       fails at both corners, on the late trunk branch of K1 (runs, full-21). On
       full-22's every reset and scan exit aligns at both corners, and the runs fail on
       a spread of 0.647 ns after scan_clk edges at ff and on gates 6.003 ns after
       clk_line at ss, past the bench's 6.0 ns window (runs, full-22)

Review of the revised specification
===================================

The revised specification was then given to a reviewer who had written none of it, with
the requirements beside it, who worked concrete cases through it against the kit's
Liberty and small simulations of clock_reset. No finding was high. The documentation
was corrected for each, and the open rows say what is still missing.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - medium
     - The specification promised 0.5 ns on the SRAM inputs in the constraints, but
       OpenSTA takes a transition limit only on the design, a port or a clock. The
       address and write-mask pins carry the model's 0.04 ns, which sign-off's macro-pin
       entry replaces with 1.5 ns, and the derate leaves the SRAM setup at 0.10 ns. So
       nothing holds the SRAM inputs below 1.5 ns.
     - The specification now says so. The flow's run-time SRAM Liberty puts 0.5 ns on
       every SRAM input, so that repair buffers the nets to it, and a check of our own
       judges the routed layout.
     - ``scripts/sram_slew.tcl``; run full-21: 2 of 586 pins over, the worst 0.63 ns
   * - E2
     - low
     - scan_en raised together with test_mode opens every gate through SCE while the
       root still carries clk_line, and clk_ing_o gives two pulses at the clk_line
       rate, where the notes promised at most one.
     - scan_en may rise only three clk_line cycles after test_mode (specification,
       section Root select and test mode, and integration notes).
     - the rule is stated, and the bench now raises scan_en three clk_line cycles after
       test_mode; no run checks what a violation of the rule would do
   * - E3
     - low
     - At scan exit the dividing enables fall with test_mode itself. A last scan pulse
       that passed the root just before reaches a distant gate about 1.4 ns later at ss,
       and the enable's fall can meet that gate's latch in its setup window.
     - test_mode may fall only while scan_clk is low and at least 10 ns ahead of its
       next rising edge.
     - the rule is stated; ``scripts/run_alignment.sh`` exits at several phases in zero
       delay only
   * - E4
     - low
     - A 16-cycle rst_mem_n that the synchronizer sees for 15 cycles holds the memory
       domain for 8 cycles, not the stated 12.
     - The specification states 8 cycles for rst_mem_n (section Resets).
     - not covered yet
   * - E5
     - low
     - The documents gave four different bounds for the last divided pulse after
       rst_line_n falls.
     - One figure everywhere: by the third clk_line edge.
     - ``scripts/run_alignment.sh`` (no pulse from the fourth edge)
   * - E6
     - low
     - dout's Liberty limit is 27.56 fF, so the read data can take about 110 um of wire
       to its capture register, against the 0.2 mm allowed in the read path budget.
     - Open. Run full-13 broke the limit at bank 2's dout1 (about 121 fF), full-24 at
       bank 2's dout1[0] (32.27 fF at tt); in run full-25 no dout pin is over at any
       corner, after the ECO's repair of the nets over the limits on their extracted
       wires. No rule keeps the capture registers within the distance.
     - sign-off's electrical check (full-25: passes at the dout pins)
   * - E7
     - low
     - Nothing keeps clock sinks within 3.4 mm of the clk_line pin. The free core in the
       north-west corner lies beyond it, and a register placed there would miss 3.5 ns.
     - Open: a placement region or blockage there. ``scripts/clock_reach.tcl`` (in
       ``make own_checks``) measures every register, latch, clock gate and SRAM clock
       pin against 3.4 mm.
     - ``scripts/clock_reach.tcl``: on full-23's final layout it fails, with 336 pins
       over and the farthest, an ingress data register at the west edge, 3,764 um away
   * - E8
     - low
     - clk_ing_o is placed 0.8 ns after the latest ingress register, so counting it in
       clk_ing's skew group breaks 0.6 ns by construction.
     - clk_ing_o is measured apart, within 4.0 ns, and left out of the domain skew
       (specification, section Clock tree).
     - ``scripts/run_clock_skew.sh``, which reports it on a line of its own

Findings from run full-21 and the channel trunk
===============================================

Run full-21's sign-off and the trials that followed it (runs, cts-channel) left the
findings below. Each names its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - L1
     - high
     - A trunk cell kept clear of the macros does not keep its wire clear of them.
       Full-21's trunk net from the central channel to a node beside the keep-out was
       drawn straight across the north SRAM row; global routing took it round the row
       with 1.82 ns of slew at ss, and its branch came 2.3 ns late. That one net set the
       skew, the clock-tree slew, the port skew in shift and the alignment with layout
       delays.
     - Every trunk wire follows a path of legs clear of the macros, their halo and the
       keep-out, with an inverter at every second corner and at most 1,200 um apart;
       the 60 um bank gaps only where no other path exists (specification, section
       Clock tree).
     - The trials in runs, cts-channel (at global route, full-21's tree read 1.83 ns
       and clk_mem arrivals of 5.41 to 8.03 ns; full-22's 0.56 ns and 6.11 to 6.81 ns),
       then ``scripts/run_clock_slew.sh`` on full-22's final layout: worst clock-tree
       slew 0.67 ns at ss (full-21: 1.82 ns), and ``scripts/run_clock_skew.sh``: every
       pair with clk_line within 0.6 ns at both corners
   * - L2
     - medium
     - clk_ing_o was generated from its gate's output with clk_ing as master. On every
       tree database of the channel trunk OpenSTA gave it 0.43 ns of latency at ff,
       against 2.46 ns along its path (2.13 ns on full-21's), and the tree's hold step
       read 1.4 to 1.7 ns of hold misses at every west input.
     - clk_ing_o is generated at its port from clk_line with clk_ing's edges, so that
       its latency is traced along the whole path, as clk_ing's is at its gates.
     - The tree step's hold repair (598 endpoints, worst +0.10 ns after it) and
       sign-off's slack at ff on full-22: one endpoint at -0.005 ns, at an SRAM input,
       none at the west inputs
   * - L3
     - medium
     - The ECO's last slew repair saw no wire. repair_design sizes on the resizer's own
       estimate, which the SPEF does not give (EST-0027: wire loads read as zero), and it
       leaves out nets that the mode holds constant, which sign-off's limits count.
       Full-21's final session found 42 nets over the limits and sign-off read 649 pins
       over 1.5 ns at ss, the clock gates' SCE pins at 2.4 ns among them.
     - The final session repairs on the placement estimate with the corner's wire
       model and 20% margins, with test_mode's and scan_en's case analysis lifted, and
       runs up to two antenna rounds after its routing.
     - Trial e4 on full-21's fast-session database: 264 pins over after extraction,
       antenna clean; sign-off on full-22: 149 slew pins over at ss (full-21: 649), no
       antenna violation
   * - L4
     - medium
     - Detailed routing refuses a block whose guides are flagged as congested
       (DRT-0352). The antenna repair's reroute flagged 227,040 of full-22's 928,059
       guides for one gcell over by one track, and the routing stage stopped.
     - Flagged guides are created again unflagged before every detailed route, in the
       routing stage and the ECO, and the count goes to the log.
     - Full-22's routing stage and ECO sessions
   * - L5
     - low
     - A placement estimate has no detour. After trial e4's repair every net was within
       the limits on the estimate, and extraction read 8.63 ns at the twelve pins of
       one ingress data net whose route ran far beyond its estimate.
     - Not fixed: an estimate from the incremental global route stopped repair_design
       halfway (RSZ-0074, a net with a missing route, trial e5). The margins cover part
       of the gap.
     - Sign-off's electrical check on full-22: the worst miss, 8.53 ns, is again on an
       ingress data net with antenna diodes (port_data[118]), so L5 stays open

Findings from run full-22's misses
==================================

Run full-22's remaining sign-off misses, read path by path on its final layout, left the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - M1
     - medium
     - Six ingress data nets (port_data[110], [116], [118], [120], [125] and [126]) run
       from a wire repeater west of the descriptor SRAMs (x about 1,240 um) to their
       registers in the strip between bank 7 and the keep-out (x about 2,620 um), 1.6 mm
       apart. Global routing took each 7 mm round the middle bank row (its guides span
       145 to 3,305 um in x), and sign-off read up to 8.53 ns of slew at ss. The channel
       under the descriptor SRAMs and the strip east of it are full, so no repair on a
       placement estimate can see the detour.
     - Rerouting the 24 nets whose wire box exceeds 1.5 times their pins' box gave the
       same detours (guide boxes of 4.2 to 4.4 mm against 1.6 mm). The descriptor SRAMs
       now stand 200 um above the north row instead of 130 (7ab841d), which the trials of
       runs, place-descriptor-gap chose at the routing stage's global route.
     - Sign-off's electrical check on full-23 (213 slew and 19 capacitance misses at ss)
       and on full-24 (168 and 5, none on the ingress data nets or in that strip)
   * - M2
     - medium
     - No ECO session repaired hold at tt, and the slew session's buffer on
       write_data[87] (a buf_12 into bank 6's din0[23]) took 0.055 ns from a hold path
       that the fast session had left at +0.05 ns at ff. Sign-off read -0.011 ns at tt
       and -0.005 ns at ff.
     - Two sessions after the slew session repair hold in mode func at tt and again at
       ff, each followed by a slew and capacitance repair of its own buffers.
     - Sign-off's slack on full-23: setup +0.014 ns at ss, hold +0.051 ns, every
       corner in both modes (the typical session repaired 9 endpoints at tt, the final
       session 15 at ff)
   * - M3
     - low
     - The two late sessions repair the slew of their hold buffers at their own
       corner, tt or ff. A buffer that meets the limit there but not at ss is not seen
       by any later repair.
     - Accepted: each late session adds only a few buffers (3 at tt on full-22's
       database), and sign-off's electrical check at ss reads them.
     - Full-23: the late sessions' repairs found no slew or capacitance miss on their
       estimate. Sign-off's worst misses at ss lie on detoured nets (M1), not behind a
       late hold buffer; the other pins over the limit were not read one by one
   * - M4
     - medium
     - Every half of the H-tree sent its wire to the centre of the area it was cut
       from. Bank 6's gate, alone in its halves, was reached from the tap through twelve
       inverters whose legs went between the south channel and the north edge five
       times; bank 6's clk0 arrived at 7.37 ns at ss, and set clk_mem's insertion, its
       skew (1.37 ns) and the hold path at its din0.
     - Each half shrinks to the box of its own gates, so its wire goes to them
       (124fe57, after full-23 was started).
     - runs, cts-tight-boxes: at global route the SRAM clock pins lie within 5.22 to
       5.61 ns (full-22's tree: 6.11 to 6.74) and clk_mem's registers within 5.10 to
       5.87 ns (6.11 to 6.81); not yet in a routed run
   * - M5
     - low
     - The Liberty views had no arc or check on the west ports, on clk_ing_o and on the
       scan ports (make check_views: 24 of 33 items).
     - ``flow/view_ports.tcl`` measures them in each corner's views sessions, in mode
       func and mode shift, and ``flow/lib_ports.py`` writes them into the Liberty
       (4405918).
     - ``make check_views`` with the bad cases, one of which drops a west setup check,
       on full-22's and full-23's final layouts: 33 of 33 items; ``tests/lib_ports`` in
       CI
   * - M6
     - low
     - After set_load on clk_ing_o, OpenSTA kept the port's arrival at the value it had
       when the clocks were first timed (7.016 ns at ss for every load), although its
       driver's arrival went from 7.016 to 10.606 ns between 0.5 fF and 0.62 pF; a
       generated clock's own port is not timed again. A table read at the port would
       have been flat.
     - ``flow/view_ports.tcl`` reads clk_ing_o's driver and adds the wire to the port as
       read before any load is set.
     - The ss view's clk_ing_o arc of full-22's layout: 7.016 to 10.745 ns over the
       table's loads

Findings from the bound runs
============================

The runs of ``tests/bounds/run_bounds.sh`` (realign_bound, stale_bound and realign_hold,
on the RTL frozen at 83e10ad) and probes on their bench left the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - N1
     - medium
     - A class-3 head waits with egress idle and is not yet due. A forward ts_load makes
       it due in its class's closed window, and it is picked 12 line cycles after the
       load, while the re-alignment lasts 144. The scheduler still holds the gate-pass
       flags and the search winner found before the jump, gate_control zeroes close_ns
       one cycle later, and the gate-pass register keeps its value one cycle more. The
       frame goes out with its class closed at the new time and is not counted, since
       egress judges it against the held state.
     - Fixed in b6a4288. The scheduler makes no pick and grants no response in the
       cycle that first holds a jumped time and in the next, by which time the zero
       close_ns has reached the gate pass and resp_ready.
     - run realign_hold (``make own_checks``, bounds); ``+test=load_due``
       (``tests/ports/run_ports.sh``)
   * - N2
     - low
     - The specification said that a frame sent across a forward load into its closed
       window is never counted in OVERRUN. A 2,048-byte frame that outlasted the
       re-alignment was counted.
     - The specification, section Gate control, now says that only a frame that ends
       within the re-alignment is not counted.
     - A probe run on the bound bench, not committed
   * - N3
     - high
     - Each segment that is installed restarts the walk, so with segments of about
       700 ns or less no walk finishes. close_ns of a class that never closes then stays
       at the end of the running segment, and no read or frame passes. Where walks do
       finish, one that ends on its 48 steps gives such a class the walk's end as its
       close, 1.6 to 3.2 us ahead with 100 ns entries, so frames of about 700 bytes or
       more never pass.
     - Fixed. An install restarts the walk only if a walk has finished since the last
       install, and the segment after the running one is found by the same step logic in
       the cycle after each install. A class that a walk of 48 steps finds no close for
       never closes, and its close is put at the walk's horizon, 20,480 ns ahead.
     - ``+test=short_list``: lists of 400, 600 and 700 ns entries and 32 entries of
       100 ns, every gate open. ``+test=long_short_list``: frames of 800 and 2,048 bytes
       under 32 entries of 100 and of 175 ns, every gate open (both in
       ``tests/ports/run_ports.sh``)

Findings from run full-24
=========================

Run full-24's sign-off and its ECO logs left the findings below (N7 from a trial on its
database).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - N4
     - medium
     - Placement's balanced trees for the domain resets and scan_en halve their loads by
       position only, so a leaf group can take registers and clock gates on both sides
       of a bank row. Its buffer is legalized at the group's centre, in a bank or a bank
       gap: scan_enable_tree_1108 (buf_12) drives 39 loads over 2,707 um and reads
       5.45 ns at ss at their SCE pins, ing_reset_tree_409 (buf_8, between banks 4 and 5)
       22 loads over 1,631 um with 3.19 ns. These nets are most of the 168 slew misses.
     - 349fb83 (flow/fanout.tcl): a group with loads on both sides of an SRAM is cut at
       the SRAM's middle before it is halved, a leaf holds at most 32 loads within
       500 um, no tree buffer is left in an SRAM, and a scan-enable leaf that the gate
       clones overload is split after cloning. Trial s11-split: 404 to 23 slew and
       capacitance lines after the routing stage's repairs.
     - Trial s11-split (runs, placement: reset and scan-enable leaves within one side);
       run full-25's sign-off: worst slew at ss 5.45 to 2.28 ns, no miss at ff
   * - N5
     - medium
     - The slow session's repair_design runs on the SPEF, which has no wire for a net that
       the repair creates, and gave a gate-control net a clkbuf_1 (load_slew7848). Routed,
       the net had 257 fF and 3.8 ns of delay, and setup read -1.20 ns at the start of the
       electrical session.
     - The electrical session's repair on the placement estimate sized the buffer up and
       split the net (+0.61 ns at ss in the views' extraction). 235e34c removes the slow
       session's repair_design: the electrical session, which follows it, repairs slew
       and capacitance on the estimate.
     - runs, full-24; run full-25: the slow session had nothing to repair, and the
       electrical session began at +0.19 ns of setup
   * - N6
     - low
     - An ECO session with nothing to repair ended before its antenna rounds. In full-24
       the electrical session's two rounds left two nets over the ratio on met3, and the
       typical and final sessions, which found nothing to repair, left them to sign-off.
     - e11a121: such a session still runs its rounds while a net breaks the rule.
     - Trial s10-eco-antenna on full-24's database (runs, full-24); run full-25's
       sign-off: no net over the antenna ratio
   * - N7
     - medium
     - The ECO repairs slew and capacitance on a placement estimate, which runs straight
       through the SRAMs, while the routes go round them (the SRAMs block met1 to met4).
       On full-24's final database the nets over the limits read 2.0 to 4.3 times the
       estimate's capacitance on their extracted wires, so the repair saw them as met.
       A session's antenna rounds also reroute nets after its repair: in a trial a reset
       leaf grew from 1,237 to 1,853 um of wire and read 3.71 ns at ss.
     - 235e34c: each repairing session finds the nets over the limits on its own
       extracted wires and repairs them again on the estimate scaled by their ratio of
       extracted to estimated capacitance, with every other net held. Trial
       s11-eco-routed: 172 to 80 slew lines at ss after the electrical session. Misses
       that the antenna rounds make after the last repair at ss stay open.
     - Trial s11-eco-routed (runs, ECO: repair of the nets over the limits on extracted
       wires); run full-25's sign-off: 69 slew and 6 capacitance misses at ss, 2 at tt,
       none at ff (full-24: 168 and 5, 32 and 1, 29 and 1); open

Findings from run full-25
=========================

Run full-25's sign-off, probes on its ECO databases and the diagnostic run full-26 left
the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - N8
     - medium
     - The typical and final ECO sessions searched for nets over the limits at their own
       corners against the block's 1.5 ns, so a net over the limit at ss only was never
       found after the electrical session. Of the 13 nets behind full-25's 69 slew and 6
       capacitance lines at ss, 12 were within the limits on the electrical session's
       own extraction and went over when its repairs and antenna rounds rerouted them.
     - 7beebd5 (flow/eco.tcl): the typical and final sessions search against 1.5 ns
       times 0.5 (tt) or 0.4 (ff), and the driver of a found net that the scaled repair
       left whole goes to up to four times its drive. Trial s12-eco-factor: 69 / 6 to
       13 / 0 lines at ss after the typical session. The factor 0.4 at ff was not tried
       alone.
     - Trials s12-eco-corner, s12-eco-upsize and s12-eco-factor (runs, ECO: the typical
       and final sessions search against the slow limit); no whole run yet: run
       full-27 ended before its typical session
   * - N9
     - low
     - The specification asks for the trunk on a rule of double width and spacing on met3
       and met4; the flow had none. Set at the routing stage (93db311), after the tree
       stage had balanced the regions on default wire, the rule raised clk_mem's skew at
       ss from 0.60 to 0.72 ns, and after the ECO's reroute 37 trunk drivers were
       partially unannotated in the extraction, which made a hold path read -0.09 ns
       against +0.29 ns.
     - Taken out again at 13e292a; the specification's clock structure says the trunk
       keeps the default rule and why. A rule set before the tree's balance, with an
       extraction of the ECO's reroute that reaches every load, is the condition for
       trying it again. Open.
     - Trial s12-trunk-ndr and run full-26 (runs, routing: a non-default rule on the
       trunk's nets)
   * - N10
     - low
     - The ECO's detailed routing can stop with DRT-1231 (a pin without an access point)
       on a net that the session did not touch. flow/eco.sh destroys that net's wires and
       routes again; full-26's fast session stopped twice and routed at the third of the
       four attempts then allowed, so a third stop would have ended the run.
     - d7c464d: up to eight attempts. Why the router finds no access point on a pin
       that it had routed was not traced.
     - Run full-26 (runs, full-26); run full-27: its fast, electrical and typical
       sessions each stopped once and routed at the second attempt; the fast and the
       typical session both stopped on g_admin_entry[1].stored_interval[16]'s reset pin

Findings from run full-27
=========================

Run full-27's typical and final ECO sessions, which no run had reached with 7beebd5's
change, and a sign-off run of its checks electrical, antenna, routing and slack on the
layout after the reroute stage (runs, full-27) left the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - N11
     - high
     - The ECO's incremental global route ends with congestion where its repair buffers
       fill the gaps between the banks, and then lays guides across a bank's corner,
       which the macro obstructs on met1 to met4. The detailed router keeps to its
       guides: the typical session's routing ended with 86 markers on two such nets
       (net8033 over bank 5, net2679 over bank 4), the final session's with 68, and the
       ECO's flow wrote its database without looking at the count.
     - 0664990: the reroute stage finds the nets whose guides reach more than one
       routing cell into a macro, routes them globally on their own and in detail, and
       fails on any marker left. In full-27 it rerouted four nets to no marker. The
       ECO's own sessions still lay such guides, and its routing still ends without
       counting markers: open.
     - Run full-27 (runs, full-27; runs, reroute stage); tests/reroute for the count
   * - N12
     - high
     - The final session repairs slew and capacitance at ff, against 1.5 ns times 0.4,
       on the placement estimate scaled by the nets' ratio of extracted to estimated
       capacitance. Its routed wires ran far past that estimate through the bank gap:
       it put in ten buf_1 whose routed nets loaded them with up to 505 fF (9.3 ns at ss),
       two of them in the memory domain's reset tree, so recovery read -3.04 ns at ss on
       1,133 endpoints. No session after it checks its repair at ss.
     - 2a8fb82: the touch-up stage runs the ECO's electrical session once more, at ss,
       on the final session's database, so that the last repair is the slow corner's.
     - Run full-27 (runs, full-27)

Findings at the ports
=====================

Simulation of the block at its ports showed the defects below besides N1 and N3. Each
has a run of ``tests/ports/run_ports.sh``, which fails on the RTL before its fix and
passes now, and a patch in tests/cases that brings the defect back and must make its run
fail.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - N13
     - high
     - Two reads back to back, and eg_ready held low for 6 cycles on word 0 of the first
       response. Egress asks for the next slot as a response starts, the next response
       overwrites the one latch, and word 1 of the first response carries the second
       read's data.
     - Fixed in b6a4288: the data word is copied into the serializer when the response
       starts.
     - ``+test=resp_stall``
   * - N14
     - low
     - With every cell held and a stream at CELL_LIMIT, a frame of that stream is
       dropped as DROP_NOCELL, although the check order gives DROP_LIMIT first.
     - Fixed in b6a4288: the stream's count is compared with CELL_LIMIT before the free
       cell is tested.
     - ``+test=limit_order``
   * - N15
     - low
     - A frame's last word and the next frame's first word are both sent with their
       class closed, in consecutive cycles. One pending bit held both hits until the
       next line phase 0 or 2, so OVERRUN rose by 1 in half of the phases.
     - Fixed in b6a4288: a two-bit pending count, added at each sample.
     - ``+test=overrun_pair``
   * - N16
     - low
     - A frame of class 3 released exactly when class 3 opens, with nothing else due or
       being sent, has its first word 19 line cycles after its release. class_open
       follows the time by up to 7 line cycles at a boundary, and the gate-pass flag was
       registered from class_open, one clk_mem cycle later.
     - Fixed. The gate-pass flag takes gate control's next class_open and its close as
       if the class were open (close_if_open), so it changes at the same edge as
       class_open, and the path from an opening is 17
       line cycles at most when every interval is 1,024 ns or more (specification,
       section Release path).
     - ``+test=opening_release``: releases at the opening and up to 12 ns after it, in
       every line phase (``tests/ports/run_ports.sh``)

