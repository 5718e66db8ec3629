=====================
Muriqui-HFB interface
=====================

The block is seen through four groups of ports: ingress from the modem on the west edge,
egress to the MAC on the east edge, the time load on the south edge, and clocks, resets
and scan on the south edge. Configuration has no port of its own. It arrives as packets
on ingress and its read results leave on egress. Times are in ns, and a line cycle is
one clk_line period of 12.8 ns.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 16 46

   * - Port
     - Dir
     - Width
     - Edge
     - Timed on
     - Use
   * - clk_line
     - in
     - 1
     - south
     -
     - 78.125 MHz line clock
   * - rst_line_n
     - in
     - 1
     - south
     - asynchronous
     - block reset, active low
   * - rst_mem_n
     - in
     - 1
     - south
     - asynchronous
     - reset of the clk_mem domain, active low
   * - rst_ing_n
     - in
     - 1
     - south
     - asynchronous
     - reset of the clk_ing domain, active low
   * - ts_time
     - in
     - 64
     - south
     - clk_line
     - 5GS time in ns to load
   * - ts_load
     - in
     - 1
     - south
     - clk_line
     - load ts_time into the time base
   * - scan_clk
     - in
     - 1
     - south
     -
     - 25 MHz shift clock
   * - scan_en
     - in
     - 1
     - south
     - scan_clk
     - shift enable, also opens every clock gate
   * - scan_in
     - in
     - 8
     - south
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - south
     - scan_clk
     - chain outputs (0 in the RTL)
   * - test_mode
     - in
     - 1
     - south
     - static
     - selects scan_clk and bypasses the dividers and reset synchronizers
   * - ing_data
     - in
     - 128
     - west
     - clk_ing_o
     - beat data
   * - ing_be
     - in
     - 16
     - west
     - clk_ing_o
     - byte enables
   * - ing_sop
     - in
     - 1
     - west
     - clk_ing_o
     - first beat of a frame (the header)
   * - ing_eop
     - in
     - 1
     - west
     - clk_ing_o
     - last beat of a frame
   * - ing_valid
     - in
     - 1
     - west
     - clk_ing_o
     - beat valid
   * - ing_ready
     - out
     - 1
     - west
     - clk_ing_o
     - beat accepted when high
   * - clk_ing_o
     - out
     - 1
     - west
     -
     - 19.53125 MHz clock for the modem interface
   * - eg_data
     - out
     - 32
     - east
     - clk_line
     - egress word
   * - eg_ctl
     - out
     - 4
     - east
     - clk_line
     - {kind[1:0], empty[1:0]}
   * - eg_valid
     - out
     - 1
     - east
     - clk_line
     - word valid
   * - eg_ready
     - in
     - 1
     - east
     - clk_line
     - MAC takes the word when high

A transfer takes place on a rising edge of the port's clock at which both valid and
ready are 1. While valid is 1 and ready is 0, the sender holds its data and control.
clk_ing_o is clk_ing, a quarter of clk_line. It is high for one clk_line high phase
(6.4 ns) in every 51.2 ns, so the modem launches and captures on its rising edge only, and
it rises together with the internal clk_mem. It stops low by the third clk_line edge after
rst_line_n falls and stays low until the reset is released, and it carries scan_clk in
test mode.

Ingress
=======

Beats and bytes
---------------

ing_data[8i+7:8i] carries byte i of the beat, and byte 0 comes first on the wire. The
first beat of a frame has ing_sop = 1 and is the header. The payload starts with the
second beat, and the last payload beat has ing_eop = 1. The length of a frame is its
number of payload bytes. Data frames carry 60 to 2,048 bytes.

ing_be is ignored on the header. On a payload beat it marks the valid bytes. It must be
16'hFFFF on every payload beat but the last, and on the last it must be contiguous from
byte 0 (16'h0001, 16'h0003, up to 16'hFFFF). Other values are not allowed, and the
block's behaviour for them is not specified beyond counting the frame once.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - ing_data[63:0]
     - 5GS ingress timestamp in ns
   * - ing_data[71:64]
     - stream ID. 0 to STREAMS-1 are streams, 255 is configuration, the rest are
       unknown.
   * - ing_data[74:72]
     - traffic class
   * - ing_data[127:75]
     - ignored

Frame rules
-----------

* ing_ready is 1 whenever ingress and the clk_mem domain are out of reset. Ingress never
  holds it low for any other reason, so one beat per clk_ing cycle is always taken.
  ing_ready is a register, so it falls at the first rising edge of clk_ing_o after the
  clk_mem domain enters reset. The beat transferred on that edge is discarded without a
  count.
* If ing_sop arrives before the open frame's ing_eop, the open frame is counted as
  DROP_LENGTH and a new frame begins with this beat. An open configuration packet simply
  ends, without a count.
* ing_sop and ing_eop on the same beat make a header with no payload, which is a bad
  length.
* A payload beat outside a frame (ing_valid without an open frame) is discarded and not
  counted.
* A frame longer than 2,048 bytes is counted as DROP_LENGTH on the beat that passes
  2,048 bytes, and its remaining beats are discarded.

Checks and drops
----------------

A dropped frame has all its beats discarded and is counted once, under the first reason
in this table that applies to it. Steps 1 to 5 are decided at the header.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Condition
     - Outcome
   * - 1
     - stream 255
     - configuration packet, no further checks
   * - 2
     - time_valid = 0 (no ts_load since rst_line_n)
     - DROP_NOTIME
   * - 3
     - stream >= STREAMS
     - DROP_UNKNOWN
   * - 4
     - release = timestamp + BUDGET[stream] (64 bits, wrapping), and the signed 64-bit
       difference release - now is 0 or less
     - DROP_LATE
   * - 5
     - that difference is 2\ :sup:`38` or more
     - DROP_FAR
   * - 6
     - payload under 60 or over 2,048 bytes
     - DROP_LENGTH
   * - 7
     - a cell is needed (first payload beat and every eighth beat after it) and the
       stream already holds CELL_LIMIT cells
     - DROP_LIMIT
   * - 8
     - a cell is needed and none is free
     - DROP_NOCELL
   * - 9
     - at the last beat, release - (now + 128) <= 0 as a signed 40-bit value
     - DROP_QLATE
   * - 10
     - none of the above
     - queued, FRAMES_IN

A frame that fails step 7 or 8 is counted at its last beat, so a length failure found
later still takes precedence. The cells of every dropped frame are freed.

In steps 2, 4 and 5, time_valid and now are sampled once per header. now is the time as
it stood in the third line cycle after the clk_ing_o edge that transfers the header,
counting the cycle that this edge starts as the first. (Ingress samples its copy of the
time one clk_ing_o cycle after that edge, and the copy changes at the end of line phases
0 and 2.) In step 9, now is the time in the ninth line cycle after the edge that
transfers the last beat. A test that does not follow the time cycle by cycle keeps its
releases at least 256 ns from a limit.

A stream holds a cell from its allocation until the cell's last row has been read for
egress, so the count includes queued frames, the frame being received and the frame
being sent. A cell holds 128 bytes, which is eight beats.

Counting
--------

Without a reset, every data frame that ingress takes ends in exactly one of FRAMES_IN,
DROP_NOTIME, DROP_UNKNOWN, DROP_LATE, DROP_FAR, DROP_LENGTH, DROP_LIMIT, DROP_NOCELL and
DROP_QLATE. Every queued frame ends in exactly one of FRAMES_OUT and DROP_STALE, or is
still waiting. A frame of stream s leaves only after every earlier queued frame of s has
left or been dropped as stale. Two events of one counter in the same clk_mem cycle add
2.

Release
=======

A queued frame waits until it is due, which is when time - release is 0 or more and below
2\ :sup:`38` as a 40-bit value, and until its class passes the gate check (section Gate
control list). Only the oldest queued frame of each stream competes. Among the competing
frames the one with the earliest release time is sent next, and a tie goes to the lower
stream number. When nothing else is being sent or due, the first word of a frame appears
on eg_data at most 18 line cycles after the cycle in which the time first reaches its
release time. The block starts at most one frame or stale drop every three clk_mem
cycles.

A frame that has been due for 2\ :sup:`38` ns without being sent is dropped as
DROP_STALE. If its class is closed, the drop may come up to 2\ :sup:`24` ns (about 16.8
ms) later than that, never earlier. The earliest competing frame is dropped as
DROP_STALE too if its release lies 2\ :sup:`38` ns or more ahead of the time, which only
a time load can cause. A later one waits, and it leaves once it is due, as after any
backward load.

Configuration packets
=====================

A frame on stream 255 is a configuration packet. Its header timestamp and class are
ignored, it is never dropped or length-checked, and it may have any number of payload
beats. Every payload beat is one command, whatever its ing_be. Commands take effect in
ingress order. Each write is in effect by the time the next command, or the next frame
header behind it, is processed.

.. list-table:: Command beat
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - ing_data[15:0]
     - register address
   * - ing_data[17:16]
     - operation. 1 is a write, 2 is a read, and 0 and 3 do nothing.
   * - ing_data[63:32]
     - write data
   * - other bits
     - ignored

For example, the beat with ing_data[63:0] = 64'h0000_0010_0001_0003 writes 16 to
CELL_LIMIT, and 64'h0000_0000_0002_0011 reads FRAMES_OUT.

Register map
============

Registers are 32 bits wide at 16-bit word addresses. A read of an unmapped address
returns 0, and a write to a read-only or unmapped address is ignored. Bits that the
table doesn't list read as 0 and ignore writes. Counters are 32 bits and wrap.
rst_line_n sets every register to its reset value. rst_mem_n does the same for every
register except BUDGET, OVERRUN and STATUS[0], and rst_ing_n clears BUDGET only.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x48464231
     - block identifier
   * - 0x0001
     - STREAMS
     - RO
     - STREAMS
     - number of streams built in
   * - 0x0002
     - CTRL
     - RW
     - 0x00000007
     - [2:0] resp_class, the class of read responses
   * - 0x0003
     - CELL_LIMIT
     - RW
     - 32
     - [7:0] cell limit per stream
   * - 0x0004
     - STATUS
     - RO
     - 0x00008000
     - [0] time_valid (rst_line_n only), [1] a gate list is running, [2] a commit is
       pending, [15:8] number of free cells
   * - 0x0010
     - FRAMES_IN
     - RO
     - 0
     - frames queued
   * - 0x0011
     - FRAMES_OUT
     - RO
     - 0
     - frames picked for sending
   * - 0x0012
     - DROP_LATE
     - RO
     - 0
     - drop counter
   * - 0x0013
     - DROP_FAR
     - RO
     - 0
     - drop counter
   * - 0x0014
     - DROP_NOTIME
     - RO
     - 0
     - drop counter
   * - 0x0015
     - DROP_UNKNOWN
     - RO
     - 0
     - drop counter
   * - 0x0016
     - DROP_LENGTH
     - RO
     - 0
     - drop counter
   * - 0x0017
     - DROP_NOCELL
     - RO
     - 0
     - drop counter
   * - 0x0018
     - DROP_LIMIT
     - RO
     - 0
     - drop counter
   * - 0x0019
     - DROP_QLATE
     - RO
     - 0
     - drop counter
   * - 0x001A
     - DROP_STALE
     - RO
     - 0
     - frames dropped as stale (section Release)
   * - 0x001B
     - DROP_RESET
     - RO
     - 0
     - frames lost in reception by rst_ing_n
   * - 0x001C
     - RESP_DROP
     - RO
     - 0
     - reads discarded because the response queue was full
   * - 0x001D
     - OVERRUN
     - RO
     - 0
     - frames and responses with a word sent while their gate was closed (rst_line_n
       only)
   * - 0x0020
     - ADMIN_BASE_LO
     - RW
     - 0
     - admin base time [31:0]
   * - 0x0021
     - ADMIN_BASE_HI
     - RW
     - 0
     - admin base time [63:32]
   * - 0x0022
     - ADMIN_CYCLE
     - RW
     - 0
     - admin cycle time in ns
   * - 0x0023
     - ADMIN_LENGTH
     - RW
     - 1
     - [5:0] entries in use
   * - 0x0024
     - COMMIT
     - W, R
     - 0
     - a write of any value commits the admin list. A read gives [0] commit pending.
   * - 0x0028
     - OPER_BASE_LO
     - RO
     - 0
     - operating base time [31:0]
   * - 0x0029
     - OPER_BASE_HI
     - RO
     - 0
     - operating base time [63:32]
   * - 0x002A
     - OPER_CYCLE
     - RO
     - 0
     - operating cycle time
   * - 0x002B
     - OPER_LENGTH
     - RO
     - 1
     - operating entries in use
   * - 0x0100 + 2i
     - ADMIN_GATES[i]
     - RW
     - 0xFF
     - [7:0] gate state per class (1 is open), entry i = 0 to 31
   * - 0x0101 + 2i
     - ADMIN_INTERVAL[i]
     - RW
     - 0
     - interval of entry i in ns
   * - 0x0200 + 2i
     - OPER_GATES[i]
     - RO
     - 0xFF
     - operating gate state of entry i
   * - 0x0201 + 2i
     - OPER_INTERVAL[i]
     - RO
     - 0
     - operating interval of entry i
   * - 0x1000 + s
     - BUDGET[s]
     - RW
     - 0
     - stream s's residence budget in ns (s < STREAMS)

STATUS[15:8] reads 128 with every cell free. A write that lowers CELL_LIMIT below a
stream's count frees nothing. That stream's allocations fail until its count is below
the limit again. The operating registers change only at a commit's switch instant. At
that instant OPER_BASE takes the admin base, and the running list's cycles start at the
switch instant. A committed cycle time of 0 acts as 2\ :sup:`32` ns, and a length of 0
acts as 1 and one above 32 as 32. ADMIN_LENGTH and OPER_LENGTH read back the value
written.

Gate control list
=================

The operating list has base B, cycle T, L entries, and a gate state and interval per
entry. Its cycles start at B + n x T. Entry i starts at the sum of the intervals before
it and lasts its interval, cut at the end of the cycle. If the intervals add up to less
than T the last entry lasts to the end of the cycle, and an entry that would start at T
or later never runs. A class is open while the running entry's gate bit for it is 1.
Before the first commit takes effect every class is open all the time.

A commit sets the switch instant S to the first admin base + N x admin cycle (N >= 0)
that is at least 8,192 ns after the commit. S is computed from ADMIN_BASE and
ADMIN_CYCLE as they are in the clk_mem cycle after the commit (later if a re-alignment
is in progress), and it is known about 1.7 us after the commit. At S the admin list, as
it is at S, becomes the operating list, starts at entry 0 and begins its first cycle at
S. From the commit until S no frame or response starts that would still be sending at S.
A second commit before S restarts the commit.

A frame or response is started only if its class is open and it can finish before the
class next closes. The time it is allowed is 13 x (ceil(length/4) + 48) ns, so a
2,048-byte frame needs 7,280 ns and a response 832 ns. The estimate of the time to the
next close is exact when every interval is at least 1,024 ns. With shorter intervals a
frame may wait longer than it needs to, but it never starts too late. A class that is
open in every entry never closes, so a frame of any length in it can start under any
list. A frame released as its class opens meets the release bound of section Release
when every interval is 1,024 ns or more. For about 25
clk_mem cycles (0.64 us) after a switch instant, and up to about 70 (1.8 us) with 100 ns
entries, the block takes the end of the running entry as the next close, so a frame that fits its window but not that entry waits until
the block has looked further ahead.

OVERRUN counts a frame or response once if any of its words, the abort word included, is
transferred while its class is closed. Egress judges this from class_open as it samples
it in line phases 0 and 2. That sample takes an entry's gates at most 7 line cycles after
the time reaches the entry's start, or at most 4 after the bound of the entry before it,
if that is later (2 more for each zero-length entry between them), and an entry that ends
before its bound may never show in it. OVERRUN stays 0 as long as the MAC keeps within
its stall allowance and no ts_load moves the time while a frame or response is being
sent.

Egress
======

Word format
-----------

eg_data[7:0] is the first byte of the word on the wire. A frame is sent as its payload
bytes in the order they arrived, four to a word, and the header beat is not sent. Unused
bytes of the last word are 0.

.. list-table:: eg_ctl = {kind[1:0], empty[1:0]}
   :header-rows: 1
   :widths: 12 88

   * - kind
     - Word
   * - 0
     - a middle word of a frame, empty = 0
   * - 1
     - the first word of a frame, empty = 0
   * - 2
     - the last word of a frame, empty = number of unused bytes (0 to 3)
   * - 3
     - the last word of an aborted frame. It carries no frame data (eg_data = 0, empty =
       0) and the MAC must discard the frame.

Since a frame has at least 60 bytes, no word is both first and last. A 61-byte frame,
for example, is 16 words and its last word has kind 2 and empty 3. Once a frame's first
word is valid, eg_valid stays 1 until its last word has been transferred, and it can
drop to 0 between frames. eg_ready may be held low by the MAC for up to 8 cycles in each
frame. Longer stalls are allowed but may lead to counted overruns.

Read responses
--------------

Each read command produces one 64-byte response frame of 16 words, in the class that
CTRL.resp_class holds when the response is picked:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Word
     - eg_data
     - eg_ctl
   * - 0
     - {8'hFF, 8'h00, address[15:0]}
     - kind 1
   * - 1
     - read data
     - kind 0
   * - 2 to 14
     - 0
     - kind 0
   * - 15
     - 0
     - kind 2, empty 0

A read of FRAMES_OUT (0x0011) that returns 5 gives word 0 = 32'hFF00_0011 and word 1 =
32'h0000_0005. Read data is the register's value when the command is processed, after
every earlier command. Up to four responses wait in a queue, and they leave in read
order. When all four entries are taken, a further read gets no response and increments
RESP_DROP, and ingress is never held for it. A queue entry is freed when egress takes
the response for sending.

A waiting response is sent ahead of any frame, as soon as egress is free for a new frame
and its class passes the gate check. A response whose class is closed does not hold
frames back.

Time load
=========

If ts_load is 1 at a rising edge of clk_line, the time equals ts_time in the next cycle.
It then advances by 13, 13, 13, 13 and 12 ns over each five cycles, counted from the
load. After a load of T the time reads T, T+13, T+26, T+39, T+52, T+64, T+77 and so on.
time_valid becomes 1 at the first load and returns to 0 only with rst_line_n. The time
wraps at 2\ :sup:`64`. All rules of this specification use this time, counted per line
cycle. Inside, the clk_mem and clk_ing logic reads a copy that lags it by one or two
line cycles, and the sample points given above allow for that.

A load may move the time by any amount. While a gate list runs, a load that moves the
time by anything other than the normal step starts a re-alignment. The block computes
the cycle start again from OPER_BASE and OPER_CYCLE, counting cycles both ways from the
base, and steps the list forward to the new time. This takes about 70 clk_mem cycles
typically, and its bound with short entries is given in the specification, section Gate
control. Meanwhile every class counts as closing now, so no frame or response starts. The testbench does
not check the order of picks for 400 line cycles after such a load.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Pin
     - While asserted
     - After release
   * - rst_line_n
     - ing_ready and eg_valid are 0 at once. clk_ing_o stops low by the third line edge,
       without a short pulse. ts_load is ignored.
     - ts_load is taken at every clk_line edge from the fourth after the pin rises. A
       ts_load at the first two edges is ignored, and one at the third may be taken.
       clk_ing_o restarts with a full pulse. time_valid is 0 until the first load.
       ing_ready rises within 12 line cycles after the pin rises, with the other two
       pins high.
   * - rst_mem_n
     - ing_ready falls within 10 line cycles after the pin falls, and the beat
       transferred on that edge is discarded. A frame or configuration packet being
       received ends without a count, and its remaining beats are discarded as beats
       outside a frame. A frame or response being sent ends with an abort word. A
       response that egress has taken but not started, and every queued response, are
       discarded.
     - ing_ready rises within 10 line cycles after the pin rises.
   * - rst_ing_n
     - ing_ready falls within 10 line cycles after the pin falls. A frame being received
       is dropped and counted once, in DROP_RESET, or under DROP_NOCELL or DROP_LIMIT if
       a cell allocation had already failed. A configuration packet in progress ends,
       and the commands already processed stay in effect. Remaining beats of either are
       discarded as beats outside a frame.
     - ing_ready rises within 10 line cycles after the pin rises. Every budget is 0.

ing_ready rises only when all three resets are released, and only just after a rising
edge of clk_ing_o. The first beat can then be taken at the next rising edge. The domain
resets act at the end of the first line cycle after a common rising edge of clk_ing_o and
clk_line, so the figure of 10 line cycles covers two synchronizer cycles (three when the
pin changes close to a clk_line edge), up to four cycles to that point and the clk_ing_o
cycle that ing_ready waits for. After rst_line_n it is 12 line cycles, because the line
reset's own synchronizer and the first common edge come before the memory domain's
synchronizer, which the line reset clears. Each reset pin must be held low for at least 16 line
cycles, with clk_line running. In test mode the reset pins act directly on their
domains.

An abort word is sent only if the frame's or response's first word has already been
presented. It follows the last word that was presented, and it waits for eg_ready like
any other word. Its eg_data and empty are 0. A frame of which no word was presented is
discarded without a word. DROP_RESET is counted only if the buffer manager had taken at
least one payload beat of the frame. A frame that was already dropped at its header is
not counted again.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A cell is freed shortly before an allocation
     - The allocation takes a candidate cell chosen one clk_mem cycle earlier, so a cell
       freed in the last one or two clk_mem cycles is not yet seen. With no other free
       cell the allocation fails as DROP_NOCELL, although STATUS may already count the
       freed cell. STATUS[15:8] is exact in every cycle, and so is the stream's count
       that the allocation compares with CELL_LIMIT.
   * - A budget is written while a frame of its stream is checked
     - Ingress order decides. A header ahead of the write's command beat uses the old
       budget and a header behind it uses the new one. A frame already checked keeps its
       release time.
   * - A commit's switch instant falls on a cycle start of the old list
     - The new list runs from S. Its entry 0 starts at S and the old list's next cycle
       never starts. A COMMIT write that arrives at an old cycle start changes nothing
       until S, except that S now counts as a close.
   * - ts_load while frames wait to be sent
     - The block compares only its best gate-passing head with the time. After a
       backward load, a frame not yet picked waits until the time reaches its release
       again. After a forward load, frames 2\ :sup:`38` ns or more past their release
       are dropped as DROP_STALE (section Release). A correction of a few ns changes
       nothing else. A time jump also re-aligns a running gate list and restarts a
       pending commit (section Time load). Nothing starts until the re-alignment ends,
       up to about 9 us after the load, and a jump during a re-alignment starts another.
   * - A frame header meets the first ts_load
     - It depends on the clk_line edge that takes the load, counted from the header's
       transfer edge. Up to the second edge the header is checked against the loaded
       time. At the third it is checked with time_valid = 1 against the time counted
       since the reset. At the fourth the order is free between that outcome and
       DROP_NOTIME, and from the fifth on it is DROP_NOTIME.
   * - A stream is picked while its head is being refilled
     - This cannot happen. After a pick or a stale drop the stream has no head until the
       next descriptor is loaded, and that head is checked for due and gate like any
       other. A frame is never picked twice.
   * - A head becomes stale in the cycle it would be picked
     - The stale drop wins and the head is not sent.
   * - A configuration read while a frame is being sent
     - The frame is never interrupted. The response waits in the queue and is sent right
       after that frame if its class passes. Ingress keeps taking beats.
   * - Two reads back to back with one free queue entry
     - The first read takes the entry. The second is discarded and counted in RESP_DROP,
       unless egress took a waiting response before the second read was processed. An
       entry freed in the same clk_mem cycle as a read arrives counts as free only from
       the next cycle.
   * - Admin writes while a commit is pending
     - They are taken into the copy at S. S does not move, and the operating registers
       keep their old values until S. A new COMMIT write restarts the commit and
       computes S again. A write to ADMIN_BASE or ADMIN_CYCLE that is processed while a
       re-alignment delays the computation of S does move S.
   * - A response is ready in the same cycle as a due frame
     - The response is sent first and the frame waits for the next slot.
   * - A counter is read in the cycle it increments
     - The order is free. The read returns the value before or after the increment.
   * - A read follows a frame in ingress order
     - A drop decided at the header (steps 2 to 5) or for length is counted before the
       read is processed. FRAMES_IN, FRAMES_OUT and the drops of steps 7 to 9, which the
       buffer manager and the scheduler count, may come after a read that follows close
       behind the frame.
   * - rst_ing_n meets a frame that already failed a cell allocation
     - The frame is counted once, under DROP_NOCELL or DROP_LIMIT and not DROP_RESET.
   * - rst_mem_n while a response is in egress
     - A response being sent ends with the abort word. A response that egress has
       latched but not started is discarded without a word.
   * - A write and a read of one address in one packet
     - The read returns the value written, since commands take effect in order.
