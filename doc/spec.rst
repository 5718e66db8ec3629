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
   :widths: 12 26 10 10 42

   * - Clock
     - Source
     - Period
     - High
     - Drives
   * - clk_line
     - port at the middle of the south edge
     - 12.8 ns
     - 6.4 ns
     - time_base, egress, the dividing counter and the domain reset logic
   * - clk_mem
     - clock gates on the root clock, every second clk_line pulse
     - 25.6 ns
     - 6.4 ns
     - buffer_manager, release_scheduler, gate_control, config_regs and the ten SRAMs
   * - clk_ing
     - clock gates on the root clock, every fourth clk_line pulse
     - 51.2 ns
     - 6.4 ns
     - ingress
   * - clk_ing_o
     - a clock gate of clk_ing, driven out on the west edge
     - 51.2 ns
     - 6.4 ns
     - the modem interface, and the reference of every west port
   * - scan_clk
     - port on the south edge
     - 40 ns
     - 20 ns
     - every register in mode ``shift``

clk_mem and clk_ing are not made by divider registers. They are the root clock passed by
kit clock gates (sky130_fd_sc_hd__sdlclkp_4) whose enables come from a 2-bit down counter
in clock_reset. The counter steps through 11, 10, 01 and 00 on the root clock. The
dividing enable mem_divide is high in states 10 and 00, and ing_divide in state 00. A
gate latches its enable while the root clock is low and passes the next high phase, so a
gate whose dividing enable is high in a state passes the root pulse that starts as the
counter leaves that state. Both divided clocks therefore rise on the step from 00 to 11,
every fourth clk_line edge, and we call that edge the common edge. clk_mem rises again
two edges later, as the counter leaves 10. Each pulse is one high phase of the root clock,
so clk_mem is high for 6.4 ns and low for 19.2 ns, and clk_ing and clk_ing_o are high for
6.4 ns and low for 44.8 ns.

Every clock gate of a divided domain divides. clock_gate_div ANDs the unit's own enable
with its domain's dividing enable in a kit and2 cell and feeds the result to an
sdlclkp_4 on the root clock, so a unit gate passes only its domain's edges. The domains'
ungated registers are clocked by two plain gates in clock_reset (u_mem_gate and
u_ing_gate) whose enables are the dividing enables alone, and a third (u_ing_o_gate)
drives clk_ing_o. The names clk_mem and clk_ing therefore stand for the outputs of all
the gates of a domain, and the constraints define each as a generated clock on every one
of them (section Clock tree). No divider register or bypass mux is left.

Two phase registers tell each unit where it stands within the divided cycles. line_phase
(clk_line) reads 0 in the clk_line cycle right after a common edge and then 1, 2 and 3,
so clk_mem rises as phases 0 and 2 begin. mem_phase_a (clk_mem) marks the earlier of the
two clk_mem cycles inside a clk_ing cycle with a 1.

Every path between clk_line, clk_mem and clk_ing is timed as an ordinary synchronous
path. With the three rules below STA allows one clk_line period from clk_line to clk_mem
and back, and 25.6 ns between clk_mem and clk_ing. The only exception among them is the
multicycle on unit enables into divided clock gates, which section Clock tree explains.

* clk_mem logic takes a beat or pulse from clk_ing only on the clk_mem edge that ends a
  cycle with mem_phase_a = 1. Since clk_ing registers change once per clk_ing cycle,
  each event is taken exactly once.
* clk_line logic takes an event from clk_mem only on the edge that ends a cycle with
  line_phase[0] = 0, the first clk_line cycle within a clk_mem cycle.
* A clk_line register that divided-clock logic reads changes only on the clk_line edge
  that ends line phase 0 or 2. That edge lies halfway between two rising edges of
  clk_mem, and no divided clock rises on it. The register then holds still for a whole
  clk_mem cycle, and no divided-clock register samples it on the edge that updates it.

Before the clock revision the edge of the third rule was also clk_mem's falling edge.
clk_mem now falls 6.4 ns earlier, halfway through line phase 0 or 2, and the rule is
stated in clk_line edges because nothing may rely on that falling edge. The rule covers
the requests toward clk_mem, which are toggles (slot_req, row_done, resp_taken) with one
request per change, and time_ns, the copy of the time that the divided domains read,
which changes at the end of line phases 0 and 2. mem_down changes only at the end of line
phase 0 and ing_down only at the end of line phase 2 (section Resets). A side benefit is
that zero-delay simulation behaves as the silicon does, because there a divided clock
rises a few deltas after the clk_line edge that made it. time_valid is the one exception.
It changes at the clk_line edge that takes the first ts_load, which may be a divided
clock's edge, and a header that meets that edge may be judged with either value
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

In test mode the root selects scan_clk, and test_mode forces both dividing enables high,
so every gate of every domain takes scan_clk as its root clock and passes the pulses that
its own enable allows. In shift scan_en opens every gate through its SCE pin. In capture
(scan_en = 0) a gate passes scan_clk when its unit's enable is high, so every domain
captures on each capture pulse. Mode ``func`` has test_mode = 0 and scan_en = 0, and
mode ``shift`` has test_mode = 1 and scan_en = 1. test_mode is a static case value in
both. scan_en must be low whenever test_mode is low, because SCE opens a gate whatever
its dividing enable says, and clk_mem and clk_ing would then follow clk_line. For the
same reason scan_en may rise only three clk_line cycles after test_mode, once the root
select has handed over. The line side stops at the second clk_line edge after test_mode
rises, and the scan side then needs two scan_clk rising edges before its gate opens. The
first scan_clk rising edge that reaches the registers is therefore the third after the
second clk_line edge that follows the rise of test_mode. test_mode may fall only while scan_clk is low and at least
10 ns ahead of its next rising edge, so that the last scan pulse has passed every gate
before the dividing enables fall.

The counter has no reset. It is held at 00 while a two-flop copy of rst_line_n on the root
clock is low or a two-flop copy of test_mode is high, and the hold also turns both
dividing enables off. The hold changes at a root edge, while every gate's latch is
closed, so a gate that latched its enable before completes its pulse at full length and
no later pulse passes. After rst_line_n falls the divided clocks and clk_ing_o
therefore give their last pulse by the third clk_line edge (the second unless
rst_line_n falls close to an edge), and stay low.
When the hold ends the counter still reads 00, so the next edge is a common edge and the
first pulses of clk_mem and clk_ing come together on it, the third clk_line edge after
rst_line_n rises (the fourth when it rises close to an edge). This is the timing that
the divider registers had, so the domain resets keep their release points.

At scan exit the forcing ends with test_mode itself, while the root select holds the
root clock stopped, and the hold keeps both enables off until the copy of test_mode has
fallen. The first pulses then come together on one edge. At scan entry the forcing
starts with the synchronized copy of test_mode, so no enable changes near a running root
edge. The root select hands the root over to scan_clk as that copy rises (the first scan_clk
edge that reaches the registers is given above), so
clk_mem, clk_ing and clk_ing_o can give one more pulse at the clk_line rate, at full
width, before scan_clk takes over. Shift overwrites every register afterwards, so
nothing inside depends on it, but the modem sees it on clk_ing_o (integration notes,
section Test mode and scan).

Resets
------

There is one active-low reset pin per functional domain. Inside, every register has an
asynchronous reset from its domain's reset net (line_rst_n, mem_rst_n or ing_rst_n).

rst_line_n is the block reset. It clears every domain at once, asynchronously.
line_rst_n is released through a two-flop synchronizer on clk_line. rst_mem_n and
rst_ing_n are sampled by their own two-flop synchronizers on clk_line. The domain reset
net mem_rst_n then changes only at the end of a line phase 0, and ing_rst_n only at the
end of a line phase 2, after the clk_mem edge that takes ingress's last hand-off. No
divided clock rises on either edge. After rst_line_n they are released in the same way
once their own pins are high. A domain reset that is asserted or released at an
arbitrary instant could split a transfer between clocks, for example by clearing a
hand-off register in one domain while the other domain has already taken half of it.
Acting only at that point avoids it, and no divided-clock register sees its reset change
on its own rising edge.

mem_down and ing_down are clk_line levels that are 1 while the domain is in reset. They
change together with the domain reset nets, except that mem_down rises one clk_ing cycle
before mem_rst_n asserts, so that ingress has closed ing_ready by then. The neighbouring
units use them to quiesce, as listed below. The buffer manager samples ing_down in
clk_mem before using it, because its beat logic is too deep for one clk_line period. It
acts one clk_mem cycle later, which costs nothing because ingress is already in reset
and sends no beat.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Reset
     - Clears
     - Effect on the domains that stay up
   * - rst_line_n
     - every register of the block
     - clk_mem and clk_ing (and clk_ing_o) give a last full pulse by the third clk_line
       edge and stay low until the release. time_valid stays 0 after the release until
       the next ts_load.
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
to an edge) and at most four more cycles to reach the end of a line phase 0 or 2, so a
pulse of 16 cycles is seen low at three or more of those points. The domain is then held
for at least 12 clk_line cycles (three clk_ing cycles), which gives each neighbour
several of its own cycles with mem_down or ing_down high to finish its quiesce action.
rst_mem_n is the exception: when the synchronizer resolves the fall late and the rise
early, a 16-cycle pulse is seen for 15 cycles, which holds the memory domain for 8
cycles (two clk_ing cycles). For rst_line_n the same figure also covers the counter
hold, which stops the divided clocks by the third clk_line edge. The rest is margin.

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
     - Root select, the dividing counter and its enables, the clock gates of the divided
       domains' ungated registers and of clk_ing_o, reset synchronizers and domain reset
       timing, line_phase and mem_phase_a.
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
(ceil(length/4) + LEAD_CYCLES + 2 x STALL_CYCLES). The flag takes gate control's next
class_open, so an opening reaches it at the same clk_mem edge as class_open. The close it
compares is close_if_open, which gate control registers beside close_ns and which is
close_ns as it would be with the class open. A closed class's walked close is the one
after it reopens, so once a walk has finished close_if_open is already right at the
opening.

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
before. The scan comes back to a head once every STREAMS clk_mem cycles (819.2 ns at 32
streams), and a flagged head then needs about 200 ns through the search and the winner
check. A stale head behind a closed gate is therefore dropped at most 2\ :sup:`24` ns +
819.2 ns + about 200 ns after it turns stale, which is about 1 us more than the scan's
own granularity. A flagged head enters the search whatever its gate and wins as the
oldest. A flagged winner is never picked. If the winner check finds it stale (d[39:38]
is 01 or 10) it is dropped. Otherwise, which only happens when a time load has moved the
time back since it was flagged, its flag is cleared and no pick or drop is made for it
in that cycle. The head then waits for its gate like any other and can be flagged again
by a later scan. So a frame never starts through a closed gate because it was once
flagged, and DROP_STALE counts only heads that are stale at their drop. A stale drop
frees the frame's cells, and the stream's next frame becomes its head.

A pick happens only when egress has asked for a slot. Egress toggles slot_req when it is
idle with no request outstanding, or when the frame it is sending has 16 words or fewer
left. The early request lets the next frame's first row arrive before the current frame
ends, so frames leave back to back. Each request gets exactly one grant:

* the oldest queued read response, when resp_ready is 1 (resp_grant), or otherwise
* the best eligible head, signalled as pick_valid with pick_drop = 0.

It waits until one of them is available, and gives neither in the cycle that first holds
a jumped time or in the next (section Gate control). Stale drops are signalled as pick_valid with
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
entry per clk_mem cycle until it is about 20 us (20,480 ns) ahead, has found a close
for every class or has taken 48 steps, and then starts again at the running segment.
48 steps pass every entry of a list of up to 32 at least once, so a class for which such
a walk finds no close is open in every entry, or in none, and never closes. Its close is
then put 20,480 ns ahead, as for a walk that reaches that horizon.
The same step logic finds the segment after the running one, in the cycle after each
install, and the walker waits for it. An install restarts the walk only if a walk has
finished since the last install, so walks finish whatever the length of the entries.
close_ns is exact when every running segment outlasts one walk, which holds for
intervals of at least 1,024 ns. With shorter intervals it can be smaller than the truth,
never larger. A class that closed and opened again after the walk began reads 0 until
the next walk finishes. Until the first walk after a switch or a re-alignment has
finished, close_ns of an open class is the time to the end of the running segment. That
takes about 25 cycles with intervals of 1,024 ns or more and up to about 70 with 100 ns
entries. Saturation is harmless because the largest need_ns is 7,280 ns. After reset no list runs, every class is open and close_ns is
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
start again from OPER_BASE and OPER_CYCLE, counting cycles both ways from the base, in
about 70 clk_mem cycles including the detection of the jump. The running position then
starts at that cycle start and steps forward to the time. It installs one segment every
two clk_mem cycles, because the walker must supply each segment before it is installed,
while the time advances 51.2 ns. Meanwhile class_open holds its value and close_ns is 0,
so nothing is picked. The testbench skips its check of pick order for 400 clk_line
cycles after such a load.

The position starts at most one cycle time T plus the division (about 1,800 ns) behind
the time. For a list of L entries, zero-length ones included, a re-alignment therefore
ends within 70 + 2L(T + 1,800 ns) / (T - L x 51.2 ns) clk_mem cycles. When a commit is
pending at the jump, the re-alignment first waits for the commit's own division, about
70 cycles more. A jump during a re-alignment starts another once the division in
progress ends. A segment that lags the time for BEHIND_LIMIT = 255 clk_mem cycles
starts a new re-alignment, so the catch-up must end within 255 cycles, or the list
re-aligns again and again and never runs. This holds from any start point only while
2L(T + 1,800 ns) / (T - L x 51.2 ns) is below 255.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Operating list
     - Re-alignment, at most
     - With a commit pending
   * - 8 entries, T = 40 us
     - 87 cycles (2.2 us)
     - 157 cycles (4.0 us)
   * - 32 entries of 1,024 ns or more
     - 141 cycles (3.6 us)
     - 211 cycles (5.4 us)
   * - 32 entries of 200 ns (T = 6.4 us)
     - 180 cycles (4.6 us)
     - 250 cycles (6.4 us)
   * - 32 entries of 100 ns (T = 3.2 us)
     - 275 cycles (7.0 us)
     - 345 cycles (8.8 us)

With 32 entries a list is sure to re-align only if T is at least about 2.8 us, an
average interval of about 87 ns. A list whose segments average 51.2 ns or less cannot be
followed even without a time jump, because the running position falls behind by every
segment. Lists below these bounds are not supported (design review, C5).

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

During a re-alignment, until the running position has caught up with the time, class_open
keeps the value it had before the jump, or takes the gates of the segment after the
running one if the loaded time falls in that segment. Egress judges every word against
that held state. A frame that was being sent when a load moved the time can be counted in
OVERRUN. No frame or response may start during the re-alignment, so the held state never
counts one that the new time would allow. The scheduler's gate pass and resp_ready
follow the zero close_ns two cycles after gate control sees the jump, so the scheduler
makes no pick and grants no response in the cycle that first holds the jumped time and
in the next. A head that the load makes due therefore waits for the end of the
re-alignment and then for its gate.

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
bench-2), which leaves seven cycles within the bound of 18.

A head whose class opens at its release has a longer path. Gate control samples the time
as the scheduler does, and at the next clk_mem edge it installs the new segment and the
gate-pass flag takes the opening. The group and final search registers follow, and then
the winner check, so the path is three clk_mem cycles (six line cycles) longer than
above, 17 line cycles in the worst phase. This holds when every interval of the list is
1,024 ns or more. With entries shorter than 51.2 ns at or before the opening, the first
word comes at most 12 line cycles after the bound by which egress's sample of class_open
takes the opening (interface, section Gate control list).

A frame queued just before its release also passes through the head load, the gate-pass register and both searches,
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

Before the floorplan was frozen we estimated insertion for each group of clock pins with
the first clock plan, in which a divider register and a bypass mux followed the root
select and each domain had a trunk of its own. That model (0.35 ns per mm of wire and
0.4 ns per cell level) gave 2.3 to 3.8 ns. A dry run of the clock tree (cts-dry) found
the divided clocks at about 5.7 ns, and the first whole run (full-13) measured 6.16,
9.18 and 8.14 ns at ss on clk_line, clk_mem and clk_ing against 3.5 and 4.0 ns. The
clock structure was then revised, and section Clock tree gives the budget of the new
one per group of clock pins, taken from the kit's Liberty tables.

SRAM input transition
---------------------

The SRAM macros have one timing view (tt, 1.8 V, 25 C), and every table in it is indexed
at input transitions of 0.00125, 0.005 and 0.04 ns. The address and write-mask buses
carry a max_transition of 0.04 ns, and the other inputs have no limit of their own. The tables are flat in transition: setup is 0.103 ns and hold -0.056 ns at every
point, and read data follows the falling clock edge after 0.383 to 0.529 ns by load
alone. STA extrapolates beyond 0.04 ns, so at any slower input it reports the same
figures. No kit cell drives an SRAM input net in 0.04 ns (a buf_4 with 20 fF gives 0.11
ns at ss), so the characterized range cannot be the limit either.

The kit's own flops show what the flat tables hide. The D setup of sdfxtp_1 at ss grows
by about 0.3 ns (rising data) and 0.4 ns (falling data) for every ns of data transition.
An SRAM input at the block's 1.5 ns limit is 37 times past the model's last point, and
one at 6.0 ns, the worst of run full-13 (din0[14] of bank 4 behind a buf_1 hold buffer
with 246 fF), is 150 times past it, with about 2.3 ns of setup hidden by the flop's
measure. We therefore hold every SRAM input pin to 0.5 ns at ss. That is 12.5 times past
the last point, and it keeps the hidden part near 0.2 ns, far inside the 25.6 ns of the
SRAM input paths. The cell-delay derate does not cover it, since it leaves the SRAM's
setup check at 0.10 ns. OpenSTA takes a transition limit only on the design, a port or
a clock, so the constraints cannot carry 0.5 ns on the SRAM pins. They keep the block's
1.5 ns, and sign-off holds the SRAM inputs to it. The flow's run-time copy of the SRAM
Liberty puts 0.5 ns on every input pin instead of the model's 0.04 ns, so that repair at
placement, after global routing and in the ECO buffers the SRAM input nets to it, and
``scripts/sram_slew.tcl`` checks it on the routed layout with extracted parasitics
(design review, K2 and E1). A driver meets the limit at ss up to about 0.11 pF for a buf_4 (the pin and
about 480 um of wire), 0.064 pF for a buf_2 (about 260 um) and 0.026 pF for a buf_1
(about 90 um), so no buf_1 may drive an SRAM input over more than a short stub, hold
buffers included. The SRAM clock pins, each on its own leaf, see about 0.06 ns at ss
(section Clock tree).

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
     - 19.2 ns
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
and are estimates. Even a threefold slower read at ss leaves more than 15 ns on the
capture path. The descriptor macros' read data reaches the buffer manager's head-load
registers in the same 19.2 ns.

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
            |                  | desc 0 | desc 1 |           |               |
            |                  +--------+--------+           |               |
            |                                                +---------------+ y=1,615.7
            |   +-------+ +-------+    +-------+ +-------+                   |
            |   |bank 4 | |bank 5 |    |bank 6 | |bank 7 |                   |
            |   +-------+ +-------+    +-------+ +-------+                   |
     west   |        central channel, 625.4 um high                   east   |
     pins   |   +-------+ +-------+    +-------+ +-------+            pins   |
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
     - 1,088.46 to 1,505.00
   * - descriptor macros
     - R0
     - 1,266.38 and 1,806.42
     - 1,707.80 to 2,105.30

The two bank columns of each half are 60 um apart, and a middle channel of 140 um
between banks 1 and 2 (and 5 and 6) lies on the die's centre line. The south row stands
35.7 um above the core's lower edge, and the north row's top lies 110.7 um below the
keep-out. Both gaps give the write pins that face them room for their wires, and they
leave a central channel of 625.4 um between the rows. The descriptor macros stand side by
side, 60 um apart about the centre line, 202.8 um above the north row, so that the north
row's write pins and the descriptors' write pins share a strip wide enough for their
nets and repair buffers. They end at x = 2,286.2, west of the keep-out, and about 260 um
below the north edge. With strips of 62 and 65 um (run full-20), global routing overflowed
under the keep-out, and SRAM input nets routed round the macros. At 133.8 um (run
full-23) the strip was still full, and global routing took six ingress data nets 4 to
7 mm round the middle bank row. Every macro's top
edge lies 0.8 um above a multiple of 6.9 um, because other offsets overflowed global
routing at the macro pins.

In R0 a bank's read pins (port 1) are on its north side and its write pins on its south
side, so both rows face their read pins into the central channel and their write pins
outward. Most macro pins are on met4 on the horizontal macro edges, but each bank has
clk0, csb0, web0 and addr0[2:8] on met3 on its west edge and csb1 and addr1[2:6] on its
east edge, so the gaps between bank columns carry their wires and the clock gate copies
of clk0. The central channel is
meant for the buffer manager, the capture registers at every bank's read pins and the
256-bit row bus that runs east to egress. The middle channel joins the central channel to
the south edge and to the north area. It carries the clock trunk, time_ns and the pick
and head-load signals, and the clock root sits at its south end.

Pins are on met2 along the south edge and on met3 along the west and east edges.
clk_line is at the centre of the south edge, ts_load and ts_time run west of it and the
resets, test_mode and scan ports east of it, all within the middle channel. The west
pins are centred on the stretch north of the north row, with clk_ing_o at their south
end. With the west pins on the central channel (run full-16), placement moved ingress,
the configuration registers and gate control into the channel beside the buffer
manager, and global routing overflowed there. The east pins are centred on the south row's top (about y = 429), well
below the keep-out.

Only the clock and reset cells are set by a script. They go into a block 60 um wide
beside clk_line at the south end of the middle channel, so that the clock trunk starts
at its pin. Global placement places every other unit from its connections, which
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

Structure
---------

One trunk carries the root clock to the whole block. It starts at the root select beside
the clk_line pin at the middle of the south edge. A chain of clkinv_16 takes it to the
middle of the box of all clock gates, and from there an H-tree of clkinv_16 halves the
box along its longer side until each leaf region is at most 300 um across; a half with
no gate gets no branch. In each leaf region an inverter drives a group of up to 12 gates
within 120 um (larger groups where a leaf would otherwise drive more than eight), and
delay cells ahead of these region inverters bring early regions to the latest. Trunk
cells that would fall on a macro or its halo, or within 20 um of a blockage, move to the
nearest point beside it, a row clear of its edge.

The trunk's wires keep to the channels and the edges. Each wire of the H-tree follows a
path of straight legs clear of the macros, their halo and the keep-out: an L where one
is clear, else a detour through a free column or row, else five legs round a row's end.
The 60 um gaps between banks carry the SRAMs' side pins and are taken only where no
other path exists. An inverter stands at every second corner, so that each trunk net
turns at most once, and at most 1,200 um apart. Branches therefore differ in depth: a
branch whose depth differs from its deepest sibling's by an odd count gets one inverter
more, so that every gate sees the clock's rising edge, and the delay cells even out the
arrivals. The trunk uses the clock layers (met2 to met4); no non-default rule is applied.
A rule of double width and spacing on met3 and met4, set by the routing stage on the
trunk's 95 nets, was tried in run full-26 and taken out again: set after the tree's
balance it moved the arrivals (clk_mem's skew at ss 0.60 to 0.72 ns on the routed
layout), and after the ECO's routing 37 trunk nets extracted with loads that their
parasitics did not reach (runs, Routing: a non-default rule on the trunk's nets). A rule
that the tree stage sets before it balances, and a clean extraction of the ECO's reroute
of such nets, are the open conditions for using one.

The divided clocks are made at the leaves. The flow clones every unit and bank gate,
found by query, into one gate per placed cluster of its registers (about 16 to 24 clock
pins within about 80 um), and each clone drives its cluster through one leaf buffer.
u_mem_gate and u_ing_gate, which clock the domains' ungated registers, are cloned in
the same way, and clk_line registers hang from the same regions through their own gates
or leaf buffers. Each SRAM clock pin gets its own gate copy beside it, followed by the
same leaf stage with a load matched to a register cluster's. u_ing_o_gate has a copy at
the west edge, ahead of the clk_ing_o port buffer. Since each clone takes its domain's
dividing enable, all three domains share the whole trunk, and the skew between
domains is only the spread of the last levels, which tracks across corners. Dividing
gates at the root would need a trunk per domain and a second gate level on the divided
paths, which costs about 0.5 ns at ss and cannot meet both 3.5 ns on clk_line and 0.6
ns between domains (design review, D3).

The constraints create clk_mem and clk_ing as generated clocks from clk_line, with
-edges {1 2 5} and {1 2 9}, on the output pin of every gate of the domain, found by
name so that the clones are included, and they are read again after cloning. A gate
without its definition would leave its registers on clk_line, and -divide_by would
put the falling edge at 12.8 ns instead of 6.4 ns. clk_ing_o is a generated clock on its
port, also from clk_line with -edges {1 2 9}, so that its latency is traced through the
trunk, its gate and the port's leaf and delay cells. Generated from its gate's output
with clk_ing as master, it read 0.43 ns of latency at ff on the channel trunk's tree
against 2.46 ns along that path, and every west input appeared to miss hold by 1.4 ns
(design review, L2).

Insertion budget
----------------

Each stage is taken from the kit's Liberty tables (ss_100C_1v60 and ff_n40C_1v95) on
the rising edge, at the load given and the input slew of the stage before it. The port
is driven by a buf_4, as in the constraints, which gives 0.09 ns at ss and 0.04 ns at
ff. A region buffer is assumed to see the slew of a clkbuf_16 trunk stage loaded with
0.18 pF (0.29 ns at ss, 0.15 ns at ff). Wire is counted at about 0.22 fF per um. The
wire inside a region or a cluster adds under 10 ps and is left out.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 15 15

   * - Stage
     - Cells
     - Load
     - ss (ns)
     - ff (ns)
   * - root select
     - dlclkp_4, then or2_4
     - 5 fF, then 15 fF (the first trunk stage)
     - 0.54
     - 0.17
   * - trunk
     - repeaters every 400 to 800 um
     - its own wire
     - 0.45 per mm
     - 0.18 per mm
   * - region buffer
     - clkbuf_16
     - 0.11 pF (five gates within 100 um)
     - 0.43
     - 0.17
   * - gate
     - sdlclkp_4
     - 12 fF (its leaf buffer)
     - 0.37
     - 0.11
   * - leaf buffer
     - clkbuf_16
     - 0.11 pF (24 clock pins within 80 um)
     - 0.34
     - 0.14
   * - port buffer of clk_ing_o
     - clkbuf_16
     - 30 fF (the port's 20 fF and its wire)
     - 0.25
     - 0.09

The trunk's 0.45 ns per mm at ss is the plan's figure. The tables support it for a trunk
of clkinv_16 pairs every 400 to 800 um (0.47 to 0.37 ns per mm), while clkbuf_16
repeaters every 800 um cost 0.64 ns per mm. For ff we scale it by the ratio of the
clkbuf_16 stage delay at the two corners: driving 0.18 pF, with each corner's own output
slew at its input, the stage takes 0.50 ns at ss and 0.20 ns at ff, so the wire costs
0.45 / 2.5 = 0.18 ns per mm. The fitted wire resistance times capacitance of the flow
shrinks 2.6 times from ss to ff, so the figure does not understate ff.

A group's farthest pin is taken by Manhattan distance from the clk_line pin at
(1,776, 0) um. The table is the first estimate of the structure, made before the tree
was built, for a trunk whose delay follows that distance. The H-tree that was built
reaches every region through the same twelve inverters whatever its distance, and on
the placement of run full-16 it gave 5.14 ns at ss and 1.92 ns at ff at the latest pin
of every domain (runs, cts-structure). The estimate left out the cost of each stage:
the root select takes 0.7 ns, the inverters and the balance delay about 3.6 ns, and the
gate and leaf 0.5 ns. The channel trunk, whose wires go round the SRAM rows, takes up to
16 inverters and gave 6.23 ns at ss at the tree stage on full-22's placement (runs,
cts-channel). The limits at ss are therefore not met, and clock insertion is listed as
open.

.. list-table::
   :header-rows: 1
   :widths: 18 32 10 10 10 10

   * - Clock pins
     - Farthest pin
     - Distance (mm)
     - ss (ns)
     - ff (ns)
     - Limit (ns)
   * - clk_line registers
     - egress at the east pins
     - 2.6
     - 2.85
     - 1.06
     - 3.5
   * - clk_mem registers
     - scheduler, gate_control and config_regs north of the banks
     - 3.4
     - 3.21
     - 1.20
     - 4.0
   * - clk_ing registers
     - ingress, north of the north row at the west edge
     - 4.1
     - 2.99
     - 1.11
     - 4.0
   * - SRAM clock pins
     - clk0 of bank 4, on its west edge at (280, 1,512) um
     - 3.0
     - 3.03
     - 1.13
     - 4.0
   * - clk_ing_o
     - its pin at the west edge, about (0, 700) um
     - 2.5
     - 2.72
     - 0.99
     - 4.0

The register and SRAM rows count root select, trunk, region buffer, gate and leaf
buffer. clk_ing_o counts root select, trunk, region buffer, gate and port buffer, before
the delay cells that put it 0.8 ns after the latest ingress register (section Port
budgets). With those it arrives at about 3.8 ns at ss, so its delay cells must shrink if
ingress ends up later than 3.2 ns. An SRAM pin's leaf buffer drives only about 16 fF
and would take 0.23 ns instead of 0.34 ns, which is what the matched load makes up. An
SRAM pin behind a gate with no leaf buffer would arrive about 0.3 ns before the register
clusters at ss (design review, D5).

Skew and balance
----------------

Without balance the pins near the root would arrive up to 1.5 ns before the farthest
ones at ss. Every register clock pin and SRAM clock pin is therefore balanced into 2.8
to 3.3 ns at ss with delay cells at its leaf, which keeps skew under 0.6 ns within every
domain and between any two registers that exchange data, and clk_line under 3.5 ns. The
dividing counter and line_phase are ordinary clk_line sinks in that window. The delay
that the balance adds near the root is made of kit buffers and delay cells, whose delay
shrinks 2.5 to 2.9 times from ss to ff in the tables, while the trunk it stands in for
shrinks 2.5 times. On the largest difference, about 1.5 ns at ss, that leaves under 0.1
ns at ff, where the window lands at about 1.0 to 1.25 ns.

Slew
----

Clock pins are held to 150 ps at tt. A clkbuf_16 leaf with 0.11 pF gives 0.13 ns at tt
(0.20 ns at ss), and run full-11 read 152 to 162 ps with 30 to 32 sinks on one leaf,
hence the limit of 24 pins within 80 um. A clkbuf_8 leaf reaches 150 ps at tt at about
0.08 pF, which is a cluster of about 12 pins. The region buffer gives 0.13 ns at the
gates' clock pins at tt. A tap buffer that drove about 20 gate clones directly (0.27 pF)
would take 0.60 ns at ss and give 0.28 ns of slew at tt (design review, D2). An SRAM
clock pin on its own leaf sees 0.06 ns at ss and 0.04 ns at tt, close to the range of
the SRAM model (section Sizes and margins). Every clock-tree pin, trunk included, is
held to 1.5 ns at ss by the constraints.

Duty cycle and falling edges
----------------------------

A divided clock is high for one high phase of the root clock, so its high time is
clk_line's at the pin, changed by the difference between the tree's rise and fall
delays (the or2_4 of the root falls 0.26 ns slower than it rises at ss, and each
clkbuf_16 rises about 0.04 ns slower than it falls). The narrowest pulse any sink needs
is the SRAM's 0.98 ns, far below 6.4 ns, and sign-off checks pulse width.

No register uses a falling clock edge. The only negedge events in the RTL are
asynchronous resets and test_mode clearing the scan side of the root select. The SRAMs
use the falling edge inside: a write lands at it, and read data appears after it. The
read paths from port 1 of every bank to the capture registers beside it, and from the
descriptor macros to the buffer manager's head-load registers, therefore start at
clk_mem's falling edge, 6.4 ns after its rise, and end at the next rising edge, 19.2 ns
later (section Crossing budgets). If the chip's clk_line is high for longer than half
its period, that time shrinks by the same amount.

Enable paths into divided gates
-------------------------------

A divided gate's latch closes at every rising edge of the root clock, so STA gives the
path from a unit enable through the and2's A pin one clk_line period by default. The
dividing enable on the B pin is low ahead of every root edge but the domain's own, and
the and2's output stays low then whatever A does, so the unit enable is used only at the
domain's next edge. The constraints therefore set a multicycle of 2 clk_line periods
(25.6 ns) from clk_mem and clk_ing through the A pins of clk_mem gates, and of 4 (51.2
ns) from clk_ing through the A pins of clk_ing gates, with hold at the launch edge.
clk_ing launches only at common edges, so a clk_mem gate sees its next edge 25.6 ns
later. Paths from clk_line into A pins keep one period. The multicycle is sound only
while each dividing enable is high exactly in the clk_line cycle before its domain's
edges, which the alignment simulation checks at every clk_line edge
(``scripts/run_alignment.sh``). The dividing
enables themselves are ordinary data nets from the counter to every gate, timed in one
clk_line period, and the clock-gating check of each gate's latch covers them.

Scan, reset and measurement
---------------------------

scan_clk enters through the scan side of the root select (its own dlclkp_4 into the
or2_4's B pin), and its pin lies beside clk_line's, so in shift and capture it takes the
same trunk, regions, gates and leaves with about the same insertion and skew. During a
block reset the counter hold stops the divided clocks at the gates, while clk_line and
the trunk keep running (section Root select and test mode).

The insertion and skew of every group, SRAM clock pins included, are measured after
the clock tree at ss and ff. clk_ing_o is measured apart: it is placed 0.8 ns after the
latest ingress register for the west hold budgets, within 4.0 ns, and is not part of
clk_ing's 0.6 ns skew by ``scripts/run_clock_skew.sh``, and the
slew at every clock-tree pin by ``scripts/run_clock_slew.sh``. Sign-off's clocks check
reads the 150 ps at tt. The figures above are estimates from the tables, and those at
SRAM pins rest on a typical-only SRAM model.

Scan
====

Full scan uses eight chains between scan_in[7:0] and scan_out[7:0], balanced in length
and stitched in placement order. All three domains carry scan_clk in shift mode, through
different gates and leaves, so a lockup latch sits at every point where a chain crosses
between domains. scan_en opens every clock gate through its SCE pin.

clock_reset is left out of the chains. Its root-select flops enable the scan clock
itself, so shifting through them would stop the shift, and its dividing counter and
synchronizers are brought to a known state by the hold and reset sequence at scan exit.
This costs test coverage on about two dozen flops. In the RTL scan_out is tied to 0, and
the chains exist only in the netlist.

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

Results
=======

The acceptance results are measured on run full-25's final layout with the views'
SPEF, extracted with the sign-off rules. ``scripts/run_clock_skew.sh`` printed them;
times are in ns at ss_100C_1v60 / ff_n40C_1v95, counted from the clk_line pin, in mode
func.

Insertion by clock-pin group:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Group
     - Pins
     - Earliest
     - Latest
     - Spread
   * - clk_line registers
     - 1,149
     - 5.25 / 1.95
     - 5.50 / 2.06
     - 0.25 / 0.11
   * - clk_mem registers
     - 11,281
     - 5.16 / 1.91
     - 5.66 / 2.14
     - 0.50 / 0.23
   * - clk_mem SRAM clock pins
     - 20
     - 5.06 / 1.89
     - 5.49 / 2.09
     - 0.43 / 0.20
   * - clk_ing registers
     - 1,709
     - 5.20 / 1.94
     - 5.58 / 2.11
     - 0.38 / 0.17
   * - clock gate CLK pins
     - 2,686
     - 4.58 / 1.74
     - 5.06 / 1.96
     - 0.48 / 0.22
   * - clk_ing_o at its pin
     - 1
     - 6.36 / 2.41
     - 6.36 / 2.41
     -

Cross-domain skew over the register and SRAM pairs that exchange data:

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 22 18

   * - Launch to capture
     - Pairs
     - Launch arrivals
     - Capture arrivals
     - Worst skew
   * - clk_line to clk_mem
     - 8,274
     - 5.25 to 5.47 / 1.95 to 2.05
     - 5.16 to 5.66 / 1.91 to 2.11
     - 0.36 / 0.14
   * - clk_mem to clk_line
     - 903
     - 5.30 to 5.59 / 1.96 to 2.09
     - 5.28 to 5.50 / 1.97 to 2.06
     - 0.29 / 0.12
   * - clk_line to clk_ing
     - 1,294
     - 5.32 to 5.47 / 1.97 to 2.05
     - 5.22 to 5.54 / 1.95 to 2.10
     - 0.24 / 0.09
   * - clk_ing to clk_mem
     - 12,972
     - 5.20 to 5.58 / 1.94 to 2.11
     - 5.20 to 5.57 / 1.94 to 2.14
     - 0.27 / 0.15
   * - clk_ing to clk_line
     - 0
     -
     -
     -
   * - clk_mem to clk_ing
     - 1 (a scan path through a lockup latch, not data)
     - 5.53 / 2.11
     - 5.50 / 2.04
     - 0.03 / 0.07
   * - clk_ing_o to the west input registers
     - 147
     - 6.36 / 2.41
     - 5.25 to 5.58 / 1.97 to 2.11
     - 1.11 / 0.44
   * - ing_ready's register to clk_ing_o
     - 1
     - 5.39 / 2.04
     - 6.36 / 2.41
     - 0.97 / 0.37

Every pair that exchanges data is within 0.6 ns at both corners, and so is every domain's
spread. The pairs of clk_ing_o lie apart by design (section Clock tree). Insertion is
within its limits at ff and misses them at ss by about 2 ns (runs, full-25).

The second acceptance result, alignment after reset and scan exit, passes on the RTL in
zero delay, on the final netlist in unit delay, and with full-25's layout delays
(``scripts/run_alignment_sdf.sh`` at ss and ff). After every block reset, domain reset
and scan exit, clk_mem and clk_ing rose on the same clk_line edge without a runt pulse,
and the dividing gates lay within 0.356 ns over clk_line edges and 0.521 ns over scan_clk
edges at ss (0.169 and 0.253 ns at ff).
