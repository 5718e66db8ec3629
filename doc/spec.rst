=========================
Muriqui-HFB specification
=========================

Overview
========

Muriqui-HFB is the DS-TT hold-and-forward egress buffer of the TSN bridge chip. It takes
downlink frames from the UE modem on the west edge, keeps each one until its release
time, and sends it to the 2.5GBASE-T MAC on the east edge once that time has passed and
the gate of its traffic class is open. The release time is the frame's 5GS ingress
timestamp plus a residence budget held per stream.

Frames arrive as 128-bit beats on clk_ing. Their payload is written as 128-byte cells
striped over eight 512 x 32 SRAM banks (16 KB), and each frame gets a 64-bit descriptor
in a pair of 256 x 32 macros. The release scheduler keeps the head frame of every stream
in flops and, once per clk_mem cycle, picks the earliest due head whose class passes an
IEEE 802.1Qbv gate check. Egress reads the picked frame row by row and sends one 32-bit
word per clk_line cycle, which is 2.5 Gb/s. Configuration arrives in-band on stream 255,
and read results leave on egress as short response frames.

We build the block flat as ``muriqui_hfb`` in sky130hd, with ten SRAM macros. It is
signed off at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in the modes ``func`` and
``shift``. STREAMS sets the size, and any value from 32 to 96 is accepted. The plan
was 64 streams and about 38,000 cells. The first synthesis counted far more, so
STREAMS is 32, the accepted value that comes nearest 38,000, and the block has about
78,000 cells (section Sizes and margins). Nothing is added to or removed from the
design to reach a size.

Ports, registers and every rule seen from outside are given in the interface
specification.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Clock
     - Source
     - Period
     - Drives
   * - clk_line
     - port at the middle of the south edge
     - 12.8 ns
     - time_base, egress, the divider and the domain reset logic
   * - clk_mem
     - clk_line divided by 2
     - 25.6 ns
     - buffer_manager, release_scheduler, gate_control, config_regs and the ten SRAMs
   * - clk_ing
     - clk_line divided by 4
     - 51.2 ns
     - ingress
   * - clk_ing_o
     - clk_ing, driven out on the west edge
     - 51.2 ns
     - the modem interface, and the reference of every west port
   * - scan_clk
     - port on the south edge
     - 40 ns
     - every register in mode ``shift``

The divider in clock_reset counts down on clk_line through 11, 10, 01 and 00. Bit 0 is
clk_mem and bit 1 is clk_ing. Both bits go high on the step from 00 to 11, so the two
divided clocks rise together on every fourth clk_line edge. We call that edge the common
edge. A down counter is used because an up counter raises bit 1 while bit 0 falls, and
then clk_ing would rise on a falling edge of clk_mem.

Two phase registers tell each unit where it stands within the divided cycles. line_phase
(clk_line) reads 0 in the clk_line cycle right after a common edge and then 1, 2 and 3,
so clk_mem rises as phases 0 and 2 begin. mem_phase_a (clk_mem) marks the earlier of the
two clk_mem cycles inside a clk_ing cycle with a 1.

Every path between clk_line, clk_mem and clk_ing is timed as an ordinary synchronous
path, and none carries an exception. Three rules hold in every unit. With them STA allows
one clk_line period from clk_line to clk_mem and back, and 25.6 ns between clk_mem and
clk_ing.

* clk_mem logic takes a beat or pulse from clk_ing only on the clk_mem edge that ends a
  cycle with mem_phase_a = 1. Since clk_ing registers change once per clk_ing cycle,
  each event is taken exactly once.
* clk_line logic takes an event from clk_mem only on the edge that ends a cycle with
  line_phase[0] = 0, the first clk_line cycle within a clk_mem cycle.
* A clk_line register that divided-clock logic reads changes only on that same edge,
  the end of line phase 0 or 2, which is a falling edge of clk_mem. It then holds still
  for a whole clk_mem cycle, and no divided-clock register samples it on the edge that
  updates it.

The third rule covers the requests toward clk_mem, which are toggles (slot_req,
row_done, resp_taken) with one request per change. It also covers mem_down and ing_down,
which change only at the end of line phase 0, and time_ns, the copy of the time that the
divided domains read, which changes at the end of line phases 0 and 2. A side benefit is
that zero-delay simulation behaves as the silicon does, because there a divided clock
rises a few deltas after the clk_line edge that made it. time_valid is the one
exception. It changes at the clk_line edge that takes the first ts_load, which may be a
divided clock's edge, and a header that meets that edge may be judged with either value
(interface specification, section Requests that meet).

No unit sends an event from clk_mem to clk_ing.

Root select and test mode
-------------------------

The root clock clk_root comes from a glitch-free mux of clk_line and scan_clk. Each side
has its own kit clock gate, and a side enables its gate only after a two-flop copy of
the other side's enable shows that the other clock has stopped. test_mode may therefore
change at any phase of clk_line. scan_clk must be low or running when test_mode changes,
because the scan side is cleared directly by test_mode.

The enable of the scan-side gate is its register ANDed with test_mode, so the gate's
latch sees test_mode fall without waiting for the register's clear. A scan_clk pulse
that is high when test_mode falls is completed at full length. A scan_clk rising edge
that arrives at the gate after test_mode has fallen there is stopped before clk_root,
clk_mem, clk_ing and clk_ing_o, and one that arrives before it passes as one last full
scan pulse. The margin at the pins is therefore the difference between the delays of
test_mode and scan_clk to that gate. In unit-delay simulation of the netlist a scan_clk
rising edge 0.3 ns after test_mode falls at the pins is stopped.

In test mode the root selects scan_clk, and a bypass mux after each divider bit feeds
the gated scan clock scan_root (the output of the root mux's scan-side clock gate) into
the clk_mem and clk_ing trees. All three trees then carry scan_clk. The generated clocks
clk_mem and clk_ing are defined on these bypass muxes, and clk_ing_o on its output port.
Mode ``func`` has test_mode = 0 and scan_en = 0, and mode ``shift`` has test_mode = 1
and scan_en = 1. test_mode is a static case value in both.

The divider has no reset. It is held at 00 while a two-flop copy of rst_line_n is low or
a two-flop copy of test_mode is high. The hold steps the counter down through its normal
states (11 to 10 to 00, or 01 to 00), so entering the hold never cuts a high phase
short. Leaving the hold starts with the step from 00 to 11, so the first rising edges of
clk_mem and clk_ing after reset or after scan exit fall on one clk_line edge.

The select of the bypass muxes is a register on the falling edge of the root clock that
follows the two-flop copy of test_mode. It never samples test_mode itself, which may
fall just before a scan_clk falling edge. On entry it switches only once the divider
rests at 00. On exit it switches at the falling edge of the root clock after the copy
has fallen. By then the root mux has stopped scan_root, and the divider is still at 00
and leaves it at the next rising edge. Each bypass mux therefore switches while both of
its inputs are low, and no cut pulse reaches clk_mem, clk_ing or clk_ing_o at scan entry
or exit, whatever the phase of scan_clk.

Resets
------

There is one active-low reset pin per functional domain. Inside, every register has an
asynchronous reset from its domain's reset net (line_rst_n, mem_rst_n or ing_rst_n).

rst_line_n is the block reset. It clears every domain at once, asynchronously.
line_rst_n is released through a two-flop synchronizer on clk_line. rst_mem_n and
rst_ing_n are sampled by their own two-flop synchronizers on clk_line, and the domain
reset nets mem_rst_n and ing_rst_n then change only at the end of the next line phase 0,
one clk_line cycle after a common edge, which is a falling edge of clk_mem. After
rst_line_n they are released in the same way once their own pins are high. A domain
reset that is asserted or released at an arbitrary instant could split a transfer
between clocks, for example by clearing a hand-off register in one domain while the
other domain has already taken half of it. Acting only at that point avoids it, and no
divided-clock register sees its reset change on its own rising edge.

mem_down and ing_down are clk_line levels that are 1 while the domain is in reset. They
change together with the domain reset nets, and the neighbouring units use them to
quiesce, as listed below. The buffer manager samples ing_down in clk_mem before using it,
because its beat logic is too deep for one clk_line period. It acts one clk_mem cycle
later, which costs nothing because ingress is already in reset and sends no beat.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Reset
     - Clears
     - Effect on the domains that stay up
   * - rst_line_n
     - every register of the block
     - clk_mem and clk_ing (and clk_ing_o) stop low until the release. time_valid stays
       0 after the release until the next ts_load.
   * - rst_mem_n
     - buffer_manager, release_scheduler, gate_control, config_regs. All stored frames
       are lost and the counters in config_regs are cleared.
     - Ingress lowers ing_ready and discards the frame it is receiving, uncounted
       because the counters are in reset. Egress ends a frame or response in progress
       with an abort word (eg_ctl kind 3), discards its buffered rows and any response
       it has not started, and returns its handshake toggles to 0.
   * - rst_ing_n
     - ingress and its budget table (every budget returns to 0)
     - The buffer manager discards the frame it is receiving, returns its cells to the
       free list and counts it once, as DROP_RESET or as the reason it had already
       failed (DROP_NOCELL or DROP_LIMIT). ing_ready is low.

While a unit is in reset, its ports take no transfer. ing_ready is held at 0 during an
ingress reset and while mem_down is 1, eg_valid is held at 0 during an egress reset, and
ts_load is ignored during a time_base reset. In test mode each domain reset net is its
pin, through a mux in clock_reset. clk_line must run during every reset.

The minimum length of each reset pulse is 16 clk_line cycles (204.8 ns). A domain reset
takes effect after the synchronizer's two flops (three cycles when the pin changes close
to an edge) and at most four more cycles to reach the end of a line phase 0, so a pulse
of 16 cycles is seen low at three or more of those points. The domain is then held for
at least 12 clk_line cycles (three clk_ing cycles), which gives each neighbour several
of its own cycles with mem_down or ing_down high to finish its quiesce action. For
rst_line_n the same figure also covers the divider hold, which needs two synchronizer
cycles and at most two counter steps before the divided clocks are low. The rest is
margin.

Units and data path
===================

Each unit is one module in its own file, and synchronizers, clock muxes, clock gates and
SRAMs are each reached through a wrapper module.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Job
   * - clock_reset
     - clk_line
     - Root select, divider, bypass muxes, reset synchronizers and domain reset timing,
       line_phase and mem_phase_a, clk_ing_o.
   * - time_base
     - clk_line
     - The 64-bit 5GS time in ns. It advances 13, 13, 13, 13 and 12 ns over each five
       cycles (12.8 ns on average), loads ts_time on ts_load, and keeps time_valid and
       time_ns, the copy that the divided domains read.
   * - ingress
     - clk_ing
     - Port registers, header parse, the budget table (STREAMS x 32 bits), the 64-bit
       release sum and the header checks, configuration command decode, and the
       hand-off of payload beats to the buffer manager.
   * - buffer_manager
     - clk_mem
     - The free list and the cell links for 128 cells, in flops. The count of cells per
       stream, the next-frame table, head and tail pointers, the order of bank writes
       and reads, the late check at queueing, the ten SRAM wrappers and the read capture
       registers.
   * - release_scheduler
     - clk_mem
     - A head per stream with its release time, first cell, length, class and gate
       need, a valid flag and a gate-pass register per head, the two-stage search for
       the earliest release, the winner's due and stale check, the stale scan and the
       grant of egress slots.
   * - gate_control
     - clk_mem
     - Admin and operating gate control lists of 32 entries, base times, cycle times,
       the walker that finds each class's next close, the divider for the commit and
       re-alignment, class_open and close_ns.
   * - config_regs
     - clk_mem
     - Register decode, control and status registers, counters and the response queue.
   * - egress
     - clk_line
     - A three-row buffer, the 32-bit serializer, response insertion, slot requests and
       the gate overrun counter.

The payload of a frame goes from ingress to the banks through port 0 of each SRAM, and
from port 1 back to egress as 256-bit rows. Only descriptors, heads and pointers move
between the buffer manager and the scheduler.

Frame path and drops
====================

A frame's first beat is its header (timestamp, stream s, class c) and its payload
follows from the second beat. Ingress checks the header in a fixed order, and the first
check that fails drops the whole frame and counts that reason once:

#. s = 255 marks a configuration packet, which is decoded and never dropped.
#. time_valid = 0 gives DROP_NOTIME.
#. s >= STREAMS gives DROP_UNKNOWN.
#. Ingress forms release = timestamp + budget[s] as a 64-bit sum that wraps, and
   compares it with the current time as a signed 64-bit difference. release - now <= 0
   gives DROP_LATE, and release - now >= 2\ :sup:`38` ns gives DROP_FAR.

Later drops happen while the payload is written or when the frame is queued:

#. A cell is taken from the free list at the first payload beat and again at every
   eighth beat, since a cell holds eight beats. An allocation fails with DROP_LIMIT if
   the stream already holds CELL_LIMIT cells, and otherwise with DROP_NOCELL if no cell
   is free. The cells held by a stream include those of its queued frames, the frame
   being received and the frame being sent.
#. Ingress aborts a frame whose payload is shorter than 60 or longer than 2,048 bytes
   (DROP_LENGTH). A long frame is aborted on the beat that passes 2,048 bytes.
#. When the last beat arrives the release time is checked once more. The frame is
   dropped as DROP_QLATE instead of being queued when release - (now + QUEUE_LEAD_NS) <=
   0 as a signed 40-bit value. QUEUE_LEAD_NS is 128 ns.

Every frame is counted under one reason only, the first that failed. The buffer manager
records a cell failure and counts it at the frame's last beat, so a frame that ingress
later aborts for its length is counted as DROP_LENGTH instead. A dropped frame's cells
are freed. A queued frame counts FRAMES_IN.

Ingress samples time_ns and time_valid for steps 2 and 4 one clk_ing cycle after the
header's transfer edge. The buffer manager registers time_ns for the queue check at the
clk_mem edge that ends the cycle in which it takes the last beat. The interface
specification gives both points in line cycles. Ingress reports a header drop one
clk_ing cycle after its check and a length drop at once, so a frame cut short by the
next header is counted before that header's own drop, and the two events never fall in
one cycle. A counter takes one event from
each of ingress, the buffer manager and the scheduler in a clk_mem cycle, so two drops
of one reason in the same cycle add 2.

The late check is repeated at queueing because a long frame arrives slowly. A 2,048-byte
frame takes 129 beats of 51.2 ns, about 6.6 us, so a frame that passed the header check
with a small margin could otherwise be queued after its release time and leave late
without being counted. QUEUE_LEAD_NS covers the time from queueing to the frame becoming
a head.

Because every frame spends one clk_ing cycle on its header, ingress cannot keep up the
full line rate of payload. It reaches 2.48 Gb/s with 2,048-byte frames and 1.875 Gb/s
with 60-byte frames, which take five beats. We therefore measure egress throughput only
while due frames are queued and eg_ready stays high (a drain window).

Descriptors and queues
======================

A cell is 128 bytes stored as four rows of 256 bits. Row r of cell n is the 32-bit word
at address {n, r} in each of the eight banks, with bank k holding word k of the row.
Writes use SRAM port 0 and reads use port 1. Every frame starts on a new cell, and the
link table chains the cells of a frame in order. Because queueing happens after the
final beat has been written, no cell is ever read and written at the same time. A cell
is freed once its last row has been read.

A descriptor lives at the address of its frame's first cell. Descriptors need no
allocation of their own, and each one lasts exactly as long as its frame. The low macro
holds release[31:0] and the high macro holds {release[39:32], length[11:0], class[2:0],
9'b0}. The smallest 32-bit-wide macro in the kit has 256 words, and only addresses 0 to
127 are used.

Each stream is a FIFO of frames in arrival order. The frames of a stream are linked in a
next-frame table of 128 entries of 7 bits, kept in flops, and each stream has a head
pointer and a tail pointer. Queue depth is therefore limited only by free cells and
CELL_LIMIT, which stops one blocked stream from taking every cell.

The scheduler keeps each stream's head in flops (40-bit release, class, length, first
cell). If the stream was empty, the buffer manager loads a newly queued frame as its
head at once. After a pick or a stale drop the stream's head stays empty until the
buffer manager has read the next descriptor from the macros and loaded it. At most one
head is loaded per clk_mem cycle.

Scheduler
=========

Each head sits in flops with its release time, class, length, first cell and need_ns,
which is computed when the head is loaded. The head registers, data included, are reset,
so no unknown value reaches the search in four-state simulation.

Once per clk_mem cycle every head's gate check is registered in a gate-pass flag. A head
passes when class_open[c] is 1 and close_ns[c] > need_ns, with need_ns = 13 x
(ceil(length/4) + LEAD_CYCLES + 2 x STALL_CYCLES).

need_ns is the longest time the frame can hold the line once it is picked, counted in
clk_line cycles and rounded up to 13 ns per cycle. ceil(length/4) is the number of
words. LEAD_CYCLES = 32 bounds the time from the pick to the first word. The pick may
come while up to 16 words of the previous frame are still to be sent, and a sweep of
egress over frame lengths measured at most 15 cycles from a pick to the first word of an
idle line. STALL_CYCLES = 8 is the longest time the MAC may hold eg_ready low per frame
(six cycles cover its preamble, FCS and inter-frame gap at 2.5 Gb/s), and it is counted
twice, for the frame ahead and for this frame. A 2,048-byte frame needs 13 x (512 + 48)
= 7,280 ns and a response needs 13 x (16 + 48) = 832 ns. Because the check uses the
frame's own length, a window of short frames is not shut by a guard band sized for the
longest frame.

The search runs over the heads that are valid and pass their gate. The first stage finds
the earliest release in each group of eight streams (four groups at 32 streams), and the
second picks among the group winners. Releases are compared wrap-safe (a is earlier than
b when a - b < 0 as a 40-bit signed value), and a tie goes to the lower stream number.
Only the winner is compared with the time, through d = time - release as a 40-bit value:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - d[39:38]
     - Winner
   * - 00
     - due, picked if egress has asked for a slot
   * - 11
     - not yet due
   * - 01
     - due for 2\ :sup:`38` ns or more, dropped as DROP_STALE
   * - 10
     - release 2\ :sup:`38` ns or more ahead of the time, which only a large time load
       can cause, also dropped as DROP_STALE

If the earliest gate-passing head is not due, no later one is, so one compare on the
winner takes the place of a due flag per head. The pipeline has five stages: time
sample, gate-pass register, group search, final search, and winner check with pick. A
pick or drop clears the stream's head at once. A group winner whose head is no longer
eligible cancels the final result of that cycle, so a frame is never picked twice, and
at most one pick or drop happens every three clk_mem cycles.

A head that is stale but sits behind a closed gate never becomes the winner. A scan
visits one head per clk_mem cycle in turn and compares release bits 39:24 with the time.
It flags such a head up to 2\ :sup:`24` ns (about 16.8 ms) after it turns stale, never
before. A flagged head enters the search whatever its gate and wins as the oldest. A
flagged winner is never picked. If the winner check finds it stale (d[39:38] is 01 or
10) it is dropped. Otherwise, which only happens when a time load has moved the time
back since it was flagged, its flag is cleared and no pick or drop is made for it in
that cycle. The head then waits for its gate like any other and can be flagged again by
a later scan. So a frame never starts through a closed gate because it was once
flagged, and DROP_STALE counts only heads that are stale at their drop. A stale drop
frees the frame's cells, and the stream's next frame becomes its head.

A pick happens only when egress has asked for a slot. Egress toggles slot_req when it is
idle with no request outstanding, or when the frame it is sending has 16 words or fewer
left. The early request lets the next frame's first row arrive before the current frame
ends, so frames leave back to back. Each request gets exactly one grant:

* the oldest queued read response, when resp_ready is 1 (resp_grant), or otherwise
* the best eligible head, signalled as pick_valid with pick_drop = 0.

It waits until one of them is available. Stale drops are signalled as pick_valid with
pick_drop = 1 and do not count as grants. A picked frame is sent whole, and FRAMES_OUT
counts it.

A read response is checked against the gates like a frame, in the class that CTRL holds,
with need_ns = 832. While a response is ready no frame is picked, so a response can
never make the frame behind it start later than LEAD_CYCLES allows.

Gate control
============

gate_control implements the part of IEEE 802.1Qbv that the scheduler needs. The
operating list has a base time B, a cycle time T, a length L and up to 32 entries, and
each entry holds a gate state for the eight classes and an interval in ns. Cycles start
at B + n x T. Entry i runs from offset o_i, the sum of the intervals before it, for its
interval, and is cut at the end of the cycle. If the intervals add up to less than T,
the last entry (i = L - 1) is extended to the end of the cycle. An entry whose offset is
T or more never runs. For example, with T = 10,000 ns and intervals 4,000, 5,000 and
3,000 ns, entry 2 runs only from 9,000 to 10,000 ns. With intervals 2,000 and 3,000 ns,
entry 1 runs from 2,000 ns to the end of the cycle. A cycle time of 0 acts as
2\ :sup:`32` ns. A length of 0 acts as 1 and one above 32 as 32, while the register
keeps the value written.

The running position follows the time one list segment at a time, and class_open is the
gate state of the running segment. close_ns[c] (14 bits, saturating at CLOSE_MAX =
16,383 ns) is 0 when class c is closed. Otherwise it counts the ns to whichever comes
first, the next segment that closes c or the switch instant of a pending commit. A
walker finds the closes. It starts at the running segment and steps ahead one list
entry per clk_mem cycle until it is about 20 us (20,480 ns) ahead or has found a close
for every class, and then starts again. close_ns is exact when every running segment
outlasts one walk, which holds for intervals of at least 1,024 ns. With shorter
intervals it can be smaller than the truth, never larger. For about 25 cycles after a
switch or a re-alignment no walk has finished yet, and close_ns of an open class is the
time to the end of the running segment. Saturation is harmless because the largest
need_ns is 7,280 ns. After reset no list runs, every class is open and close_ns is
CLOSE_MAX for every class.

Configuration writes only the admin list (base, cycle, length and 32 entries). A write
to COMMIT copies the admin list into the operating list at the switch instant S, which
is the first admin_base + N x admin_cycle (N >= 0) that lies at least COMMIT_ADVANCE_NS
= 8,192 ns after the commit. A shift-subtract divider finds S in about 65 clk_mem cycles
(1.7 us). S is computed from ADMIN_BASE and ADMIN_CYCLE as they are when the computation
starts, and everything in the admin list is copied at S, so admin writes after that
start reach the copy but do not move S. A second commit before S restarts the commit.
From S on, the new list runs from entry 0 with its first cycle beginning at S, and the
old cycle ends there. From the commit until S every class treats S as a close, so
close_ns is capped at S - now, and at commit time + 8,192 ns - now until S is known.

8,192 ns is more than 7,280 ns, the longest time a frame can hold the line after it
passes its gate check. A frame that passed the check just before the commit therefore
ends before S, and a frame that is checked after the commit sees the cap.

The time normally advances 25 or 26 ns per clk_mem cycle. A ts_load that makes the step
between two clk_mem samples of the time 0 to 127 ns long is a small correction. The list
stays anchored to absolute time, so the running position follows a small correction as
it follows a normal step, and nothing is held. A correction of +5 ns, for example, makes
the running segment and every close_ns 5 ns shorter. Corrections from -25 to +101 ns are
always small, and those of -27 ns or less or of +103 ns or more are always time jumps. A
correction of -26 ns is small only in a 26 ns step, and one of +102 ns only in a 25 ns
step.

A time jump while a list runs starts a re-alignment. The divider computes the cycle
start again from OPER_BASE and OPER_CYCLE, counting cycles both ways from the base, and
the running segment then steps forward to the time. This takes about 70 clk_mem cycles
typically and at most about 160 (about 4 us). Meanwhile class_open holds its value and
close_ns is 0, so nothing is picked. The testbench skips its check of pick order for 400
clk_line cycles after such a load.

A time jump also restarts a pending commit, in the clk_mem cycle that first sees the
loaded time, just as a write to COMMIT in that cycle would. This holds whether the jump
goes back or forward and whether or not it passes an S already found. S is found again
as the first admin_base + N x admin_cycle (N >= 0) that lies at least 8,192 ns after the
loaded time, and STATUS[2] (commit pending) stays 1 until the switch. A commit written
before the first ts_load therefore switches at an S of the loaded time, never of the
time before it. For example, with admin_base 0 and admin_cycle 40,000 ns, a first load
of 40,000 x k + 11,808 ns switches 28,192 ns after the load. A small correction never
restarts a commit, since S stays valid in absolute time. It can carry the time past S
by up to 126 ns, and the new list then starts at S and steps forward to the time as
usual.

Egress checks every word it transfers, the abort word included, against class_open as it
samples it in line phases 0 and 2. A frame or response that has a word transferred while
its class is closed adds one to OVERRUN. The testbench compares OVERRUN with its model at
the end of every run, and it is zero unless a run stalls the MAC beyond its allowance on
purpose.

Release path
============

A frame's first word must appear on eg_data no more than 18 clk_line cycles after the
time first reaches its release time, provided no other frame is being sent or due. The
gate-pass register and the two searches run every cycle on the stored heads, so for a
head that is already loaded the winner waits in the final search register and only the
time sample and the winner check lie on the path. The stages below count the worst case,
in which the time reaches the release in line phase 1 or 3.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Stage
     - clk_line cycles
     - Total
   * - time_ns copied at the end of the next line phase 0 or 2 and sampled by the
       scheduler at the following clk_mem edge
     - 3
     - 3
   * - winner check and pick register
     - 2
     - 5
   * - buffer manager issues the first row read in the pick cycle, and bank port 1 takes
       the address at the next clk_mem edge
     - 2
     - 7
   * - data after the falling edge, captured beside the bank at the next rising edge
     - 2
     - 9
   * - 256-bit row into the egress buffer at the east edge, at the end of line phase 0
       or 2
     - 1
     - 10
   * - first word in the output register
     - 1
     - 11

The testbench measured 11 cycles in its latency run (FIGURE release_latency_cycles, run
bench-2), which leaves seven cycles within the bound of 18. A frame queued just before
its release also passes through the head load, the gate-pass register and both searches,
about four clk_mem cycles, and QUEUE_LEAD_NS covers that. The long wires from the
western banks to egress must be handled by placement and buffering and not by adding
stages.

Egress
======

Egress holds three rows, and the buffer manager starts with three row credits. A credit
takes about eight clk_line cycles to come back, and a frame's last row can hold a single
word. With two rows, such a frame left up to seven idle cycles before the next one (run
bench-1, 2.437 Gb/s). Any two consecutive rows hold at least nine words, so with three
rows the next row always arrives in time, and the workload run measures 2.500 Gb/s
(bench-2). The slot request threshold stays at 16 words.

Sizes and margins
=================

Cell count and STREAMS
----------------------

The plan expected about 38,000 cells at 64 streams. The first synthesis counted almost
three times that, because most of the logic scales with STREAMS (the scheduler's head
registers and search, the budget table and the stream queue registers). STREAMS may lie
between 32 and 96, and 32 is the value nearest 38,000, so STREAMS is 32.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 14 24

   * - Run
     - STREAMS
     - ABC script
     - Cells
     - Setup at placement
   * - synth-64
     - 64
     - the flow's, delay-oriented
     - 111,265
     - not placed
   * - synth-32-delay
     - 32
     - the flow's, delay-oriented
     - 78,464
     - met by the flow after the fixes of place-2
   * - synth-32-area
     - 32
     - Yosys default, area-recovering
     - 55,558
     - clk_mem missed by 7.3 ns (place-32-area)

The area-recovering script gives fewer cells for about the same area, but it leaves
high-fanout nets of the search as chains of small buffers, and its netlist missed
clk_mem setup by 7.3 ns at placement. The flow therefore keeps the delay-oriented script.
Its run of the frozen RTL counts 78,488 cells. The figures come from runs synth-64,
synth-32-delay, synth-32-area and place-32-area, recorded in runs/. Nothing was added or
removed to change the count.

Outline
-------

Starting utilization is the cell area of the synthesized netlist, with every flop
counted as its scan version, plus the macro area, divided by the core area without the
keep-out. The target is 45%, fixed at RTL freeze. The floorplan stage searches for the
3:2 outline that meets it, with the keep-out a tenth of the outline, and then snaps the
core to the rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - 8
     - 2.276
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - 2
     - 0.381
   * - total
     -
     -
     - 2.658

The RTL is frozen at commit b8bd2a4, which fixed the scan-exit race and review findings
C3, C4 and C7. Its floorplan in run full-10 counts 727,644 um2 of cells and 2,657,733 um2
of macros. The outline is 3,552.58 x 2,365.96 um (aspect 1.502, 8.405 mm2), with the
core 5.06 um inside the west and east edges, 10.88 um above the south edge and 5 um
below the north edge. The keep-out runs from (2,428.80, 1,615.68) to the north-east
corner, 1,123.8 x 750.3 um or 10.0% of the outline. The starting utilization is 45.2%.
From the freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Pins
----

The west edge carries 149 signal pins (ing_data, ing_be, ing_sop, ing_eop, ing_valid,
ing_ready and clk_ing_o), the east edge 38 (eg_data, eg_ctl, eg_valid, eg_ready), and
the south edge 88 (clk_line, the three resets, ts_time, ts_load, scan_clk, scan_en,
scan_in, scan_out, test_mode). Each fits its edge many times over, so pin placement is
driven by the units behind the pins and not by pitch.

Clock insertion estimate
------------------------

We estimated insertion delay for each group of clock pins before freezing the floorplan.
The model is plain. Buffered clock wire costs about 0.35 ns per mm at ss, taken as the
Manhattan distance from the root at the south middle to the group's farthest pin. Every
cell level on the way costs about 0.4 ns, counting the root clock gate and OR, the
divider register and bypass mux for divided clocks, one regional buffer and one leaf
buffer, and the clock gate of the group. The last repeater of a trunk is counted in the
wire figure. A bank's own clock gate drives both of its clock pins, which sit at
opposite corners of the macro about 1 mm apart by wire, so the farther pin is used. The
positions and sink counts are those of the planned 3,420 x 2,280 um floorplan at 64
streams, before the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 10 14 14

   * - Clock pin group
     - Sinks (about)
     - Farthest pin (mm)
     - Levels
     - Estimate (ns)
     - Limit (ns)
   * - clk_line flops in egress and time_base
     - 900
     - 2.31
     - 5
     - 2.81
     - 3.5
   * - clk_mem flops in the channel (buffer_manager)
     - 4,000
     - 2.21
     - 7
     - 3.57
     - 4.0
   * - clk_mem flops north of the banks (scheduler, gate_control, config_regs)
     - 8,500
     - 2.81
     - 7
     - 3.78
     - 4.0
   * - clk_ing flops in ingress
     - 2,600
     - 2.91
     - 7
     - 3.82
     - 4.0
   * - clk_ing_o at the west edge
     - 1
     - 3.01
     - 5
     - 3.05
     - 4.0

The ten macros are in the same model with five levels (root gate and OR, divider
register, bypass mux and the macro's own clock gate).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Macro
     - Farthest clock pin (mm)
     - Estimate (ns)
     - Limit (ns)
   * - bank 0
     - 1.57
     - 2.55
     - 4.0
   * - bank 1
     - 0.86
     - 2.30
     - 4.0
   * - bank 2
     - 1.21
     - 2.42
     - 4.0
   * - bank 3
     - 1.91
     - 2.67
     - 4.0
   * - bank 4
     - 2.58
     - 2.90
     - 4.0
   * - bank 5
     - 1.88
     - 2.66
     - 4.0
   * - bank 6
     - 1.47
     - 2.52
     - 4.0
   * - bank 7
     - 2.18
     - 2.76
     - 4.0
   * - descriptor macro 0
     - 1.73
     - 2.60
     - 4.0
   * - descriptor macro 1
     - 2.12
     - 2.74
     - 4.0

The divided flops far from the root set the pace, and nearer pins are delayed to match
them. We planned to balance every divided sink (flops and SRAM clock pins) into 3.3 to
3.8 ns and every clk_line sink into 3.2 to 3.5 ns, which keeps skew below 0.6 ns inside
every domain and across any pair of a clk_line and a divided register.

The estimate proved optimistic. A dry run of the clock tree on an early full-size
placement (run cts-dry) found the divided clocks arriving at about 5.7 ns at ss. About
2.1 ns pass before a divided tree starts (port to root OR, divider register and bypass
mux), where the model allowed 1.6 ns, and the tree below needs more levels than the
model's two. The measured insertion and skew at both corners come from our insertion
and skew script after the clock tree.

IR drop
-------

The static limit is 3% of 1.60 V, 48 mV on each rail. We take 4 mW for each of the ten
SRAMs, 40 mW in all. Cell power is estimated at about 15 mW, made up of about 10 mW for
the clock network (about 14,100 flops at 32 streams, most of the clk_mem ones behind
clock gates) and about 5 mW for logic, of which the gate checks and the search toggle
every clk_mem cycle.
The total of about 55 mW is about 34 mA per rail.

The chip feeds the grid at the west and east ends of the met5 straps. A uniformly loaded
strap fed at both ends drops I x R / 8 at its middle. The met5 straps are 1.6 um wide at
a pitch of 27.2 um, so each of the about 87 power straps is about 63 ohm across the 3.55
mm die and carries about 0.4 mA, and the drop along met5 is about 3 mV. The met4 straps
and the vias down to met1 add to that, and each SRAM draws 2.5 mA through the met5
straps above it. The static IR analysis of the sign-off run gives the measured figure.
The chip's own drop up to the block edge is outside this budget.

Crossing budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 40

   * - Path
     - Clocks
     - Allowed
     - Main delay
   * - SRAM port 1 output to its capture register
     - clk_mem fall to rise
     - 12.8 ns
     - Macro output after the falling edge (0.38 to 0.53 ns in the typical view) and
       under 0.2 mm of wire, since the capture registers sit at the read pins.
   * - capture register to the egress row buffer (256 bits)
     - clk_mem to clk_line
     - 12.8 ns
     - Up to about 3 mm of buffered wire from banks 0 and 4 to the east edge, about 1.1
       ns. No stage may be added (section Release path).
   * - time_ns to the scheduler's time register, gate_control and buffer_manager
     - clk_line to clk_mem
     - 12.8 ns
     - About 2 mm from the south middle. The winner check runs from the sampled copy.
   * - time_ns and time_valid to ingress
     - clk_line to clk_ing
     - 12.8 ns
     - About 3 mm to the north-west.
   * - slot_req, row_done, resp_taken toggles
     - clk_line to clk_mem
     - 12.8 ns
     - Egress to the scheduler, buffer_manager and config_regs.
   * - row_valid, resp_valid, class_open
     - clk_mem to clk_line
     - 12.8 ns
     - To egress, sampled in line_phase 0 or 2.
   * - beats, commands and drops from ingress
     - clk_ing to clk_mem
     - 25.6 ns
     - 128-bit beats to the bank write registers, about 2 mm.
   * - mem_down, ing_down
     - clk_line to both
     - 12.8 ns
     - Levels from clock_reset. The buffer manager registers ing_down first.

Each allowance is reduced by the setup uncertainty of the capture clock (0.4, 0.8 or 1.5
ns) and by up to 0.6 ns of skew. The SRAM figures come from a typical-only timing view
and are estimates. Even a threefold slower read at ss leaves more than 9 ns on the
capture path.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Ports
     - Reference
     - External delay
     - Left inside the block
   * - ing_data, ing_be, ing_sop, ing_eop, ing_valid
     - clk_ing_o at its pin
     - input 24 ns
     - 27.2 ns less 1.5 ns uncertainty. Delay cells after the port buffer make
       clk_ing_o leave its pin 0.8 ns after the latest ingress flop that takes these
       inputs, so they need little hold delay, and setup still has about 26 ns.
   * - ing_ready
     - clk_ing_o at its pin
     - output 23 ns
     - 28.2 ns less 1.5 ns.
   * - eg_data, eg_ctl, eg_valid
     - clk_line at its pin
     - output 5.9 ns
     - 6.5 ns after the pin edge. About 3.4 ns of it is clock insertion, so the output
       registers sit at the east pins.
   * - eg_ready
     - clk_line at its pin
     - input 6.4 ns
     - 6.0 ns plus the capture clock's insertion, for the serializer's advance logic.
   * - ts_time, ts_load
     - clk_line at its pin
     - input 5.1 ns
     - 7.3 ns plus insertion. time_base sits beside the pins.

The constraints assume a sky130_fd_sc_hd__buf_4 driving each input and 20 fF on each
output.

Floorplan
=========

.. code-block:: text

                                                         x=2,428.8        x=3,552.1
    y=2,366 +------------------------------------------------+---------------+
            |                                                |               |
            |                  +--------+--------+           |   keep-out    |
     west   |                  | desc 0 | desc 1 |           |               |
     pins   |                  +--------+--------+           |               |
            |                                                +---------------+ y=1,615.7
            |   +-------+ +-------+    +-------+ +-------+                   |
            |   |bank 4 | |bank 5 |    |bank 6 | |bank 7 |                   |
            |   +-------+ +-------+    +-------+ +-------+                   |
            |        central channel, 673.7 um high                   east   |
            |   +-------+ +-------+    +-------+ +-------+            pins   |
            |   |bank 0 | |bank 1 |    |bank 2 | |bank 3 |                   |
        y=0 +---+-------+-+-------+----+-------+-+-------+-------------------+
            x=0            clock_reset, clk_line and the south pins

The sketch is not to scale. The macro script finds the macros by master and places
them from the die size, so the positions follow the outline. In um from the die's
south-west corner, they are:

.. list-table::
   :header-rows: 1
   :widths: 28 12 34 26

   * - Macros
     - Orientation
     - x of the lower-left corners
     - y
   * - banks 0 to 3 (south row)
     - R0
     - 279.68, 1,023.04, 1,846.44, 2,589.80
     - 46.56 to 463.10
   * - banks 4 to 7 (north row)
     - MX
     - the same
     - 1,136.76 to 1,553.30
   * - descriptor macros
     - R0
     - 1,266.38 and 1,806.42
     - 1,618.10 to 2,015.60

The two bank columns of each half are 60 um apart, and a middle channel of 140 um
between banks 1 and 2 (and 5 and 6) lies on the die's centre line. The south row stands
35.7 um above the core's lower edge, and the north row's top lies 60 um below the
keep-out. Both gaps give the write pins that face them room for their wires, and they
leave a central channel of 673.7 um between the rows. The descriptor macros stand side by side,
60 um apart about the centre line, one bank spacing above the north row. They end at x =
2,286.2, west of the keep-out, and about 345 um below the north edge. Every macro's top
edge lies 0.8 um above a multiple of 6.9 um, because other offsets overflowed global
routing at the macro pins.

In R0 a bank's read pins (port 1) are on its north side and its write pins on its south
side, so both rows face their read pins into the central channel and their write pins
outward. Macro pins are on met4 on the horizontal macro edges. The central channel is
meant for the buffer manager, the capture registers at every bank's read pins and the
256-bit row bus that runs east to egress. The middle channel joins the central channel to
the south edge and to the north area. It carries the clock trunks, time_ns and the pick
and head-load signals, and the clock root sits at its south end.

Pins are on met2 along the south edge and on met3 along the west and east edges.
clk_line is at the centre of the south edge, ts_load and ts_time run west of it and the
resets, test_mode and scan ports east of it, all within the middle channel. The west
pins are centred between the north row's top and the north edge (about y = 1,980), and
the east pins are centred on the south row's top (about y = 429), well below the
keep-out.

Only the clock and reset cells are set by a script. They go into a block 60 um wide
beside clk_line at the south end of the middle channel, so that no divided tree starts
far from its pin. Global placement places every other unit from its connections, which
the pins and macros steer: egress toward the east pins and the row bus, ingress toward
the west pins, the buffer manager into the central channel, and the scheduler,
gate_control and config_regs toward the descriptor macros and the middle channel.

No cell, macro or signal wire is placed in the keep-out. It holds a placement blockage
and routing obstructions on met1 to met4, and the rows end at its west edge, but the
met4 and met5 grid straps may pass over it. The rows are cut 10 um around each macro and
keep their tap cells beside it. The channels between neighbouring macros, the north row's
middle channel and the gap between the north row and the descriptor macros get soft
placement blockages. Cells in the north row's middle channel took the tracks that the
crossing to the descriptors needs, and global routing then went over banks 5 and 6
(runs full-6 and full-7).

Clock tree
==========

The clk_line pin sits at the middle of the south edge. The root mux, the divider and the
bypass muxes sit beside the pin, and three trunks leave the root. The clk_line trunk
runs east to egress and serves time_base and clock_reset locally. The clk_mem trunk runs
north through the middle channel to the central channel, the banks, the descriptor
macros and the units above them. The clk_ing trunk runs north-west to ingress and to the
clk_ing_o pin on the west edge.

The divided trees start one divider clock-to-output and one mux later than the clk_line
tree, so delay cells bring the clk_line leaves to the divided clocks' mean arrival at ss.
That balance holds at ss only. From ss to ff cell delays shrink by about 2.7 times and
the long divided trunks by about 2, so at ff the divided clocks arrive later than
clk_line and hold repair covers the difference.
Every unit has at least one clock gate on a register group with a real enable, and every
SRAM wrapper gates its macro's two clock pins. All of them are sky130_fd_sc_hd__sdlclkp
with SCE tied to scan_en. The insertion and skew of every group, SRAM pins and clk_ing_o
included, are measured by our own script after the clock tree at both corners, because
the latency and skew figures of the sign-off command leave out SRAM clock pins and
clk_ing_o.

Scan
====

Full scan uses eight chains between scan_in[7:0] and scan_out[7:0], balanced in length
and stitched in placement order. All three trees carry scan_clk in shift mode, but with
different insertion delays, so a lockup latch sits at every point where a chain crosses
between clock trees. scan_en opens every clock gate through its SCE pin.

clock_reset is left out of the chains. Its root-select flops enable the scan clock
itself, so shifting through them would stop the shift, and its divider and synchronizers
are brought to a known state by the hold and reset sequence at scan exit. This costs
test coverage on about two dozen flops. In the RTL scan_out is tied to 0, and the chains
exist only in the netlist.

In mode ``shift`` scan_en holds the SCE pin of every scan flop at 1, so each flop loads
SCD and its D pin captures nothing. The kit's Liberty gives the D setup and hold checks
no condition on SCE, so the shift constraints declare paths to those D pins false, and
only the scan paths (SCD, the lockup latches, scan_in and scan_out) are timed in that
mode. ``scripts/shift_capture.tcl`` proves the exception on a layout: under the shift
constraints every scan flop's SCE is at logic 1, and every scan flop master's next-state
function loads SCD when SCE is 1.

Power grid
==========

The grid uses met1 rails along the standard-cell rows, met4 straps running north to
south over the cell areas and met5 straps running west to east over the whole block,
SRAMs included. The SRAMs' vccd1 and vssd1 pins are on met4, so the met4 straps stop at
the macro halos and the met5 straps connect down to the macro pins. The met5 straps
reach the west and east edges of the block, where the chip connects to them. Signals use
met1 to met4 only.
