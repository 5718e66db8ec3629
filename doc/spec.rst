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

We build the block flat as ``muriqui_hfb`` in sky130hd, with ten SRAM macros and about
38,000 standard cells. It is signed off at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
in the modes ``func`` and ``shift``. STREAMS sets the size. We plan 64 streams, and any
value from 32 to 96 is accepted. The first synthesis fixes STREAMS at the value whose
cell count comes nearest 38,000, and nothing is added to or removed from the design to
reach a size.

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
path, and none carries an exception. Four rules hold in every unit. With them STA allows
one clk_line period from clk_line to clk_mem and back, and 25.6 ns between clk_mem and
clk_ing.

* clk_mem logic takes a beat or pulse from clk_ing only on the clk_mem edge that ends a
  cycle with mem_phase_a = 1. Since clk_ing registers change once per clk_ing cycle,
  each event is taken exactly once.
* clk_line logic takes an event from clk_mem only on the edge that ends a cycle with
  line_phase[0] = 0, the first clk_line cycle within a clk_mem cycle.
* A clk_line register read by clk_mem logic is updated only on that same edge, so it
  holds still for a whole clk_mem cycle. Requests toward clk_mem are toggles (slot_req,
  row_done, resp_taken), one request per change.
* time_ns, time_valid, mem_down and ing_down are levels that the other domains read
  directly. time_ns moves every clk_line cycle, which is safe because the path is
  synchronous and timed.

No unit sends an event from clk_mem to clk_ing.

Root select and test mode
-------------------------

The root clock clk_root comes from a glitch-free mux of clk_line and scan_clk. Each side
has its own kit clock gate, and a side enables its gate only after a two-flop copy of
the other side's enable shows that the other clock has stopped. test_mode may therefore
change at any phase of clk_line. scan_clk must be low or running when test_mode falls,
because the scan side is cleared directly by test_mode.

In test mode the root selects scan_clk, and a bypass mux after each divider bit feeds
clk_root straight into the clk_mem and clk_ing trees. All three trees then carry
scan_clk. The generated clocks clk_mem and clk_ing are defined on these bypass muxes,
and clk_ing_o on its output port. Mode ``func`` has test_mode = 0 and scan_en = 0, and
mode ``shift`` has test_mode = 1 and scan_en = 1. test_mode is a static case value in
both.

The divider has no reset. It is held at 00 while a two-flop copy of rst_line_n is low or
a two-flop copy of test_mode is high. The hold steps the counter down through its normal
states (11 to 10 to 00, or 01 to 00), so entering the hold never cuts a high phase
short. Leaving the hold starts with the step from 00 to 11, so the first rising edges of
clk_mem and clk_ing after reset or after scan exit fall on one clk_line edge. Entering
test mode may cut one divided pulse short when the bypass muxes switch, which does no
harm because the shift overwrites every register.

Resets
------

There is one active-low reset pin per functional domain. Inside, every register has an
asynchronous reset from its domain's reset net (line_rst_n, mem_rst_n or ing_rst_n).

rst_line_n is the block reset. It clears every domain at once, asynchronously.
line_rst_n is released through a two-flop synchronizer on clk_line, and the other two
nets follow at a later common edge once their own pins are high. rst_mem_n and rst_ing_n
are sampled by their own two-flop synchronizers on clk_line, and the domain reset then
changes only at the next common edge. A domain reset that is asserted or released at an
arbitrary instant could split a transfer between clocks, for example by clearing a
hand-off register in one domain while the other domain has already taken half of it.
Acting only at the common edge avoids that.

mem_down and ing_down are clk_line levels that are 1 while the domain is in reset. The
neighbouring units use them to quiesce, as listed below.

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
       because the counters are in reset. Egress ends a frame in progress with an abort
       word (eg_ctl kind 3), discards its buffered rows and returns its handshake
       toggles to 0.
   * - rst_ing_n
     - ingress and its budget table (every budget returns to 0)
     - The buffer manager discards the frame it is receiving, returns its cells to the
       free list and counts one DROP_RESET. ing_ready is low.

While a unit is in reset, its ports take no transfer. ing_ready is held at 0 during an
ingress reset and while mem_down is 1, eg_valid is held at 0 during an egress reset, and
ts_load is ignored during a time_base reset. In test mode each domain reset net is its
pin, through a mux in clock_reset. clk_line must run during every reset.

The minimum length of each reset pulse is 16 clk_line cycles (204.8 ns). A domain reset
takes effect after the synchronizer's two flops (three cycles when the pin changes close
to an edge) and at most four more cycles to reach a common edge, so a pulse of 16 cycles
is seen low at three or more common edges. The domain is then held for at least 12
clk_line cycles (three clk_ing cycles), which gives each neighbour several of its own
cycles with mem_down or ing_down high to finish its quiesce action. For rst_line_n the
same figure also covers the divider hold, which needs two synchronizer cycles and at
most two counter steps before the divided clocks are low. The rest is margin.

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
       cycles (12.8 ns on average), loads ts_time on ts_load, and keeps time_valid.
   * - ingress
     - clk_ing
     - Header parse, the budget table (STREAMS x 32 bits), the 64-bit release sum and
       the header checks, configuration command decode, and the hand-off of payload
       beats to the buffer manager.
   * - buffer_manager
     - clk_mem
     - The free list and the cell links for 128 cells, in flops. The count of cells per
       stream, the next-frame table, head and tail pointers, the order of bank writes
       and reads, the late check at queueing, the ten SRAM wrappers and the read capture
       registers.
   * - release_scheduler
     - clk_mem
     - A head per stream with its release time, first cell, length and class and its
       valid and due flags, the due and stale checks, the gate check, the two-stage
       earliest-due search and the grant of egress slots.
   * - gate_control
     - clk_mem
     - Admin and operating gate control lists of 32 entries, base times, cycle times,
       the commit, class_open and close_ns.
   * - config_regs
     - clk_mem
     - Register decode, control and status registers, counters and the response queue.
   * - egress
     - clk_line
     - A two-row buffer, the 32-bit serializer, response insertion, slot requests and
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

Once per clk_mem cycle each head is checked for three conditions:

* Due. The due flag is set when time - release >= 0 as a 40-bit signed value, and it
  stays set until the head changes, so a wrap of the 40-bit difference can never clear
  it.
* Stale. A due head for which time - release >= 2\ :sup:`38` ns is dropped and counted
  as DROP_STALE, its cells are freed and the next frame becomes the head. This catches a
  head that waited behind a closed gate for a very long time, or a forward jump of the
  time at ts_load.
* Gate. The head passes when class_open[c] is 1 and close_ns[c] > need_ns, with need_ns
  = 13 x (ceil(length/4) + LEAD_CYCLES + 2 x STALL_CYCLES).

need_ns is the longest time the frame can hold the line once it is picked, counted in
clk_line cycles and rounded up to 13 ns per cycle. ceil(length/4) is the number of
words. LEAD_CYCLES = 32 bounds the time from the pick to the first word. The pick may
come while up to 16 words of the previous frame are still to be sent, and the read and
transfer take about ten cycles more. STALL_CYCLES = 8 is the longest time the MAC may
hold eg_ready low per frame (six cycles cover its preamble, FCS and inter-frame gap at
2.5 Gb/s), and it is counted twice, for the frame ahead and for this frame. A 2,048-byte
frame needs 13 x (512 + 48) = 7,280 ns and a response needs 13 x (16 + 48) = 832 ns.
Because the check uses the frame's own length, a window of short frames is not shut by a
guard band sized for the longest frame.

The eligible heads (valid, due and passing the gate) go through a two-stage search. The
first stage finds the earliest release in each of eight groups of streams (eight streams
each at 64), and the second picks among the eight group winners. Releases are compared
wrap-safe (a is earlier than b when a - b < 0 as a 40-bit signed value), and a tie goes
to the lower stream number.

A pick happens only when egress has asked for a slot. Egress toggles slot_req when it is
idle with no request outstanding, or when the frame it is sending has 16 words or fewer
left. The early request lets the next frame's first row arrive before the current frame
ends, so frames leave back to back. Each request gets exactly one grant:

* the oldest queued read response, when resp_ready is 1 (resp_grant), or otherwise
* the best eligible head, signalled as pick_valid with pick_drop = 0.

It waits until one of them is available. Stale drops are signalled as pick_valid with
pick_drop = 1 and do not count as grants. A pick clears the stream's head at once and
cancels any first-stage winner of the same stream, so a frame can never be picked twice.
A picked frame is sent whole, and FRAMES_OUT counts it.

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
entry 1 runs from 2,000 ns to the end of the cycle.

class_open is the gate state of the running entry. close_ns[c] (14 bits, saturating at
CLOSE_MAX = 16,383 ns) is 0 when class c is closed. Otherwise it counts the ns to
whichever comes first, the next entry that closes c or the switch instant of a pending
commit. The value is exact as long as no interval of the operating list is shorter than
1,024 ns. Shorter intervals can make it smaller than the truth, never larger. Saturation
is harmless because the largest need_ns is 7,280 ns. After reset no list runs, every
class is open and close_ns is CLOSE_MAX for every class.

Configuration writes only the admin list (base, cycle, length and 32 entries). A write
to COMMIT copies the admin list into the operating list at the switch instant S, which
is the first admin_base + N x admin_cycle (N >= 0) that lies at least COMMIT_ADVANCE_NS
= 8,192 ns after the commit. From S on, the new list runs from entry 0 with its first
cycle beginning at S, and the old cycle ends there. From the commit until S every class
treats S as a close, so close_ns is capped at S - now. While S is still being computed
(a sequential remainder of up to 64 clk_mem cycles, 1.6 us) the cap is the commit time +
8,192 ns - now.

8,192 ns is more than 7,280 ns, the longest time a frame can hold the line after it
passes its gate check. A frame that passed the check just before the commit therefore
ends before S. A frame that is checked after the commit sees the cap. S is computed from
the admin base and cycle as they are at the commit. Admin registers may be written at
any time, and the copy takes their values at S, but a later write does not move S. A
second commit before S restarts the commit, and S is computed again.

If a class closes while one of its frames or responses is between its first and last
word, egress adds one to OVERRUN. The testbench expects zero in every run.

Release path
============

A frame's first word must appear on eg_data no more than 18 clk_line cycles after
time_ns first reaches its release time, provided no other frame is being sent or due.
The planned stages are below. This figure is planned, and the bench measures it in its
latency run (FIGURE release_latency_cycles).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Stage
     - clk_line cycles
     - Total
   * - time_ns sampled by the scheduler at the next clk_mem edge (at most two cycles)
     - 2
     - 2
   * - due compare of every head into its due flag
     - 2
     - 4
   * - gate mask and first-stage group search
     - 2
     - 6
   * - final search and pick register
     - 2
     - 8
   * - bank read on port 1 at the first cell (address at the next clk_mem edge, data
       after the falling edge, capture beside the bank at the following rising edge)
     - 4
     - 12
   * - 256-bit row transfer to the egress buffer at the east edge
     - 1
     - 13
   * - first word in the output register
     - 1
     - 14

This leaves four cycles spare within the bound of 18. The stages are fixed by the bound,
so the long wires from the western banks to egress must be handled by placement and
buffering and not by adding stages.

Sizes and margins
=================

Outline
-------

Starting utilization is the cell area of the scan-inserted synthesis netlist plus the
macro area, divided by the core area without the keep-out. It is 45% and fixed at RTL
freeze. The keep-out in the north-east corner is about a tenth of the outline, so

  outline area = (cell area + macro area) / (0.45 x 0.9)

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

The planned cell area is about 0.5 mm2, which gives 3.158 / 0.405 = 7.80 mm2. A
landscape 3:2 outline of that area is 3,420 x 2,280 um, and the keep-out is about 1,080
x 720 um (0.78 mm2, 10%). The cell area of the first synthesis is to be filled from run
synth, and the outline is then fixed with the formula above.

Pins
----

The west edge carries 149 signal pins (ing_data, ing_be, ing_sop, ing_eop, ing_valid,
ing_ready and clk_ing_o), the east edge 38 (eg_data, eg_ctl, eg_valid, eg_ready) on the
1,560 um below the keep-out, and the south edge 88 (clk_line, the three resets, ts_time,
ts_load, scan_clk, scan_en, scan_in, scan_out, test_mode). Each fits its edge many times
over, so pin placement is driven by the units behind the pins and not by pitch.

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
positions are those of the floorplan below.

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

The sink counts are our count from the unit contents and will be replaced by those of
the first synthesis. The divided flops far from the root set the pace, and nearer pins
are delayed to match them. We balance every divided sink (flops and SRAM clock pins)
into 3.3 to 3.8 ns and every clk_line sink into 3.2 to 3.5 ns. Skew then stays below 0.6
ns inside every domain and also across any pair of a clk_line and a divided register.
The clk_ing and north clk_mem groups have only about 0.2 ns of spare, so ingress and the
scheduler are kept compact and close to the vertical channel. These are estimates. The
measured insertion and skew at both corners are to be filled from the insertion and skew
run after the clock tree.

IR drop
-------

The static limit is 3% of 1.60 V, 48 mV on each rail. We take 4 mW for each of the ten
SRAMs, 40 mW in all. Cell power is estimated at about 15 mW, made up of about 10 mW for
the clock network (about 16,000 flops, most of the clk_mem ones behind clock gates) and
about 5 mW for logic, of which the due compare and search toggle every clk_mem cycle.
The total of about 55 mW is about 34 mA per rail.

The chip feeds the grid at the west and east ends of the met5 straps. A uniformly loaded
strap fed at both ends drops I x R / 8 at its middle. Assuming 1.6 um met5 straps about
27 um apart, each of the 84 power straps is about 61 ohm across the 3.42 mm die and
carries about 0.4 mA, so the drop along met5 is about 3 mV. The met4 straps and the vias
down to met1 add to that, and each SRAM draws 2.5 mA through the met5 straps above it.
The figure from the static IR analysis is to be filled from run signoff. The chip's own
drop up to the block edge is outside this budget.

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
     - About 2 mm from the south middle. The due compares run from the sampled copy.
   * - time_ns to ingress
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
     - Levels from clock_reset.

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
     - 27.2 ns less 1.5 ns uncertainty. The ingress flops are clocked 0.3 to 0.8 ns
       after clk_ing_o leaves its pin, so these inputs need hold delay, which costs
       nothing in setup.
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

                                                     x=2,340        x=3,420
    y=2,280 +-------------------------------------------+--------------+
            |  ingress     scheduler, gate_control,     |   keep-out   |
     west   |              config_regs                  |              |
     pins   |             +--------+   +--------+       |              |
            |             | desc 0 |   | desc 1 |       +--------------+ y=1,560
            |  +-------+ +-------+  |  +-------+ +-------+               |
            |  | bank 4| | bank 5|  |  | bank 6| | bank 7|               |
            |  +-------+ +-------+  |  +-------+ +-------+      egress   | east
            |   capture registers, buffer_manager, row bus  ---->        | pins
            |  +-------+ +-------+  |  +-------+ +-------+               |
            |  | bank 0| | bank 1|  |  | bank 2| | bank 3|               |
            |  +-------+ +-------+  |  +-------+ +-------+               |
        y=0 +-----------------------+------------------------------------+
            x=0        root, divider, clock_reset, time_base, south pins

The sketch is not to scale. The planned positions, in um from the south-west corner of
the core, are:

* The south row (R0) holds banks 0 to 3 from y = 20 to 437, at x = 204, 907, 1,830 and
  2,533. The north row (MX) holds banks 4 to 7 from y = 700 to 1,117 at the same x.
* A channel of about 260 um between the rows, from y = 437 to 700, and a gap of about
  240 um between banks 1 and 2 (and 5 and 6) at the middle of the die.
* The descriptor macros (R0) from y = 1,137 to 1,535, at x = 1,090 and 1,850, so both
  end west of the keep-out.
* The keep-out from x = 2,340 to 3,420 and y = 1,560 to 2,280.

In R0 a bank's read pins (port 1) are on its north side and its write pins on its south
side, so both rows face their read pins into the channel and their write pins outward.
Macro pins are on met4 on the horizontal macro edges. In the channel we place the buffer
manager, a set of capture registers at every bank's read pins, and the 256-bit row bus
that runs east to egress. The middle gap joins the channel to the south edge and to the
north area. It carries the clock trunks, time_ns and the pick and head-load signals, and
it is where the root sits.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Place
     - Reason
   * - clock_reset
     - south middle, in the gap
     - next to the clk_line pin, so that no divided clock has to run back from the
       centre
   * - time_base
     - south middle
     - ts_time and ts_load enter there, and time_ns fans out north and west from the
       middle
   * - buffer_manager
     - the channel
     - between the read pins of both rows and next to the capture registers
   * - egress
     - south-east corner, below the keep-out
     - the east pins and the end of the row bus
   * - release_scheduler, gate_control, config_regs
     - above the north row, near the centre, around the descriptor macros
     - the heads are loaded from the descriptors, picks go down the gap, and close_ns
       and class_open stay short
   * - ingress
     - north-west, just above the west end of the north row
     - by the west pins, and kept low and compact for its clock insertion

West pins are on the west edge at the height of ingress, east pins on the east edge
below the keep-out, and the south pins around the middle of the south edge. No cell,
macro or signal wire is placed in the keep-out, but the met4 and met5 grid straps may
pass over it. Macros keep a halo, the channels between macros get soft placement
blockages, and rows beside a macro keep their tap cells.

Clock tree
==========

The clk_line pin sits at the middle of the south edge. The root mux, the divider and the
bypass muxes sit beside the pin, and three trunks leave the root. The clk_line trunk
runs east to egress and serves time_base and clock_reset locally. The clk_mem trunk runs
north through the middle gap to the channel, the banks, the descriptor macros and the
units above them. The clk_ing trunk runs north-west to ingress and to the clk_ing_o pin
on the west edge.

The divided trees start one divider clock-to-output and one mux later than the clk_line
tree, so the clk_line tree is delayed to land in its window (section Sizes and margins).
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

Power grid
==========

The grid uses met1 rails along the standard-cell rows, met4 straps running north to
south over the cell areas and met5 straps running west to east over the whole block,
SRAMs included. The SRAMs' vccd1 and vssd1 pins are on met4, so the met4 straps stop at
the macro halos and the met5 straps connect down to the macro pins. The met5 straps
reach the west and east edges of the block, where the chip connects to them. Signals use
met1 to met4 only.
