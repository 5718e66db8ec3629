================================
Muriqui-HFB chip integration
================================

Muriqui-HFB is one flat hard block, ``muriqui_hfb``, in sky130hd with ten SRAM macros,
built with 32 streams. It measures 3,552.58 x 2,365.96 um. The chip has one instance,
placed between the UE modem interface (west) and the 2.5GBASE-T MAC (east), with
clocks, resets, time load and scan on the south edge.

Views
=====

``make views`` (also the default target) builds the layout from the routed database
after its ECO, and the views from the final layout. The layout goes to ``build/final/``
and every view to ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - File
     - Use
   * - layout
     - muriqui_hfb.gds
     - chip assembly, DRC and LVS
   * - abstract
     - muriqui_hfb.lef
     - chip floorplan and routing
   * - timing model
     - muriqui_hfb_ss_100C_1v60.lib, muriqui_hfb_tt_025C_1v80.lib,
       muriqui_hfb_ff_n40C_1v95.lib
     - chip STA at each corner
   * - netlist
     - muriqui_hfb.v
     - chip netlist, scan patterns, gate-level simulation
   * - parasitics
     - muriqui_hfb_ss_100C_1v60.spef, muriqui_hfb_tt_025C_1v80.spef,
       muriqui_hfb_ff_n40C_1v95.spef
     - flat chip STA with the block's own wiring
   * - constraints
     - func.sdc, shift.sdc
     - the block's clocks, port budgets and case values in each mode

Each Liberty view is written from the final layout in an OpenROAD session of its own,
with that corner's cell library and the parasitics extracted at that corner (the
maximum rules at ss, nominal at tt, minimum at ff), from the functional constraints
without their input drivers. A view written with several corners loaded would carry the
slow clock-to-output at the fast corner and hide hold misses at the chip level. The two
SDC files are written from the typical session. The LEF is OpenROAD's abstract of the
final layout, with the pins on their edges and layers and obstruction over the whole
outline on li1 to met4, keep-out included. met5 carries only the grid's straps, which are
the power pins, so it has no obstruction.

The Liberty views must be used with propagated clocks: with an ideal clock the chip's
STA takes the tree's latency off every clk_line arc (about 3 ns at tt). Their arcs and
checks come from two generators. OpenSTA's write_timing_model writes every arc and check
of mode ``func`` that relates to clk_line, but none on the west ports, since it relates
arcs only to clocks on input ports and the west budgets refer to clk_ing_o, a clock
generated on an output, and none on the scan ports, since mode ``shift`` is left out. In
each corner's sessions, one a mode, ``flow/view_ports.tcl`` measures the rest on the final layout and
``flow/lib_ports.py`` writes it in:

- clk_ing_o: a rising_edge arc and a falling_edge arc from clk_line, with delay and
  transition tables over the load. The chip creates clk_ing_o at the block's pin as a
  clock generated from clk_line with the edges 1, 2 and 9, with propagated latency.
- ing_ready: a rising_edge arc from clk_ing_o, and the west inputs: setup and hold
  against clk_ing_o's rise, each counted from clk_ing_o at its pin with the SDC's
  0.020 pF on it. A heavier load on clk_ing_o delays it by its own arc, which these
  figures do not follow. Clock uncertainty and the block's own reconvergence credit are
  left out of them.
- scan_in: setup and hold against scan_clk's rise, and scan_out: arcs from the scan_clk
  edge that launches each chain's last stage, both measured in mode ``shift``.

``make check_views`` reads every view back: each port has its arcs or checks, and twelve
east and south arcs are compared with the block's own timing. The west and scan figures
are read back but not compared with a chip-level analysis of the model.

The netlist is the one in the GDS, with its scan chains and clock tree. Use it, not the
RTL, for anything that concerns scan, because the RTL ties scan_out to 0.

Clocks
======

clk_line (78.125 MHz, 12.8 ns) comes from the chip clock generator to the middle of the
south edge. Every clock inside the block is derived from it. clk_mem passes every second
clk_line pulse and clk_ing every fourth, through clock gates, so both rise together on
every fourth clk_line edge and each is high for one clk_line high phase. The block's
insertion delay is counted in its own budgets, so the chip delivers clk_line to the pin
and balances nothing against the block's internal trees. The divided clocks' high time
is clk_line's, so a clk_line with a duty cycle far from 50% changes it.

clk_ing_o on the west edge is clk_ing driven out at 19.53125 MHz. It is high for 6.4 ns
and low for 44.8 ns in every 51.2 ns cycle, a duty cycle of 12.5%, so it is a pulse
rather than a square wave. The modem interface launches ing_data, ing_be, ing_sop,
ing_eop and ing_valid on its rising edge and samples ing_ready on its rising edge, and
must use no other edge. The west budgets below are referenced to that rising edge at the
block pin, so the chip's wire from that pin to the modem and the modem's wires back must
fit inside the external delays, and the wire must keep a 6.4 ns pulse clean.

clk_ing_o stops low while rst_line_n is asserted. Its last pulse comes no later than the
third clk_line edge after rst_line_n falls and is never cut short, and the first pulse
after the release comes on the third clk_line edge after rst_line_n rises (the fourth
when it rises close to an edge), at full width. In test mode clk_ing_o carries scan_clk,
with 20 ns high phases. At scan entry it can give one more 6.4 ns pulse at the clk_line
rate before the root select hands over, never a short one. The modem interface must
tolerate that in test mode.

Resets
======

Each reset pin is active low and asynchronous, and each is synchronized inside. Every
pulse must last at least 16 clk_line cycles (204.8 ns), and clk_line must run during it.
The usual power-up order is:

#. Start clk_line, and hold rst_line_n low for at least 16 cycles. rst_mem_n and
   rst_ing_n may be released with it or held longer.
#. Release rst_line_n. With the other two resets high, ing_ready rises within 12
   clk_line cycles. After rst_mem_n or rst_ing_n it rises within 10.
#. Load the time with ts_load, at the fourth clk_line edge after the release or later.
   Until the first load every data frame is dropped and counted as DROP_NOTIME.
#. Send the configuration on stream 255: budgets, CELL_LIMIT, CTRL, the admin gate list
   and COMMIT. Configuration packets are taken before the time is loaded, but the
   commit's switch instant is computed from the time, so we commit after the load.

rst_mem_n alone clears the buffer, the scheduler, the gate list and the counters. Every
stored frame and queued read response is lost, and a frame or response being sent
finishes with an abort word (kind 3 on eg_ctl). rst_ing_n alone clears ingress and every
budget. The time stays valid across both. A rst_line_n needs a new time load afterwards.
The effects at each port are given in the interface specification, section Resets at the
ports.

Test mode and scan
==================

test_mode is static in each mode. In mode ``shift`` (test_mode = 1, scan_en = 1) a
glitch-free mux selects scan_clk (25 MHz) as the root clock, test_mode opens the
dividing clock gates of every domain, the reset synchronizers are bypassed, and scan_en
opens every clock gate. The reset pins act directly on their domains in test mode, so
the test controller holds them high during shift.

scan_clk must be low or running while test_mode rises. test_mode may fall only while
scan_clk is low and at least 10 ns ahead of its next rising edge. scan_en must be low
whenever test_mode is low, and may rise only three clk_line cycles after test_mode. The
first scan_clk rising edge that reaches the registers is the third after the second
clk_line edge that follows the rise of test_mode, so the tester starts to shift from
that edge. clk_ing_o gives no cut pulse at scan entry or exit, whatever the
phase of scan_clk, but may give one more full pulse at the clk_line rate at entry
(section Clocks). After leaving test mode the divided
clocks restart aligned without any reset, but every register holds shifted data, so
rst_line_n must be applied before functional use.

There are eight chains, scan_in[i] to scan_out[i], balanced by placement. Lockup latches
sit where a chain passes between clock trees. The clock and reset logic (about two dozen
flops) is not on any chain, since its root-select flops enable the scan clock itself.
Chain lengths and order come from the netlist.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Ports
     - Reference
     - Input delay
     - Output delay
   * - ing_data, ing_be, ing_sop, ing_eop, ing_valid
     - clk_ing_o at its pin
     - 24 ns
     -
   * - ing_ready
     - clk_ing_o at its pin
     -
     - 23 ns
   * - eg_ready
     - clk_line
     - 6.4 ns
     -
   * - eg_data, eg_ctl, eg_valid
     - clk_line
     -
     - 5.9 ns
   * - ts_time, ts_load
     - clk_line
     - 5.1 ns
     -

The east and south budgets count from the clk_line edge as it reaches the block's
registers on average, not from the pin, so they already contain the block's insertion.
Minimum input and output delays are 0 ns on that reference. Seen from the clk_line pin,
an input must therefore hold for the insertion: the ss Liberty view of run full-23 asks
4.03 ns (rising) and 4.40 ns (falling) of hold at ts_load after the clk_line pin edge,
and the chip's STA with the Liberty views and propagated clocks checks it. The constraints drive every input with
sky130_fd_sc_hd__buf_4 and load every output with 20 fF. The setup uncertainty is 0.4 ns
on clk_line and 1.5 ns on clk_ing, and the hold uncertainty is 50 ps. The block meets
these budgets in run full-23 at ss_100C_1v60 for setup and at ss, tt and ff for hold, in
both modes.
The reset pins are asynchronous, and the constraints hold each reset path inside the
block to 6.4 ns. test_mode is a case value, and the scan ports are timed on scan_clk in
mode ``shift`` only. In mode ``shift`` the paths into the scan flops' D pins are false,
since scan_en holds every flop on its scan input.

Power
=====

The block has one supply and one ground net, VPWR and VGND. Inside, the grid uses met1
rails along the rows, met4 straps north to south and met5 straps west to east across the
whole block, SRAMs included. The met5 straps are 1.6 um wide at a pitch of 27.2 um and
end 5.06 um inside the west and east edges, at the core boundary. The LEF shows them as
the block's power pins. The chip connects its own met5 straps to them over the block
edge, from both sides where it can. Signals inside the block use met1 to met4 only.

The static IR drop limit of 3% of 1.60 V (48 mV per rail) applies to the block alone,
measured from its met5 pins, with 4 mW taken for each SRAM. The chip's own drop up to
the block edge comes on top. Sign-off measured 76.4 mW in all, the ten SRAMs' 40 mW
included, and a static drop of 0.020% on VPWR and 0.023% on VGND, on run full-13 with the
clock structure before the revision. The revised clock tree has about 6,000 more clock
cells, and no routed layout of it has been measured yet.

Keep-out
========

The north-east corner from (2,428.80, 1,615.68) to the corner of the block, 1,123.8 x
750.3 um, is left for the chip's process monitor. The block places no cell, macro or
signal wire there. Only the block's met4 and met5 grid
straps may cross it, so the monitor and its wiring use met1 to met3 inside it. The
abstract obstructs met1 to met4 over the keep-out as over the rest of the outline, so the
chip floorplan must cut that obstruction where the monitor is placed.

Known limitations
=================

* The SRAM macros come with a typical timing view only (tt, 25 C, 1.8 V). At the slow
  and fast corners their pins are timed with that view, so every figure that involves an
  SRAM pin is an estimate. That covers read and write setup and hold, the read capture
  paths, insertion and skew at SRAM clock pins, and SRAM power.
* The release bound of 18 clk_line cycles holds only without contention.
* The gate list relies on the MAC holding eg_ready low for at most 8 cycles per frame.
  Longer stalls are counted in OVERRUN.
* A ts_load that moves the time by anything other than the normal step while a gate list
  runs re-aligns the list, and a jump during a re-alignment starts another. No frame or
  response starts until the last one ends, up to about 9 us after the last jump
  (specification, section Gate control).
* The block has about 78,000 cells at 32 streams, the smallest count accepted, against
  the customer's estimate of about 38,000.
* One header beat per frame limits the sustained ingress payload rate to 2.48 Gb/s at
  2,048-byte frames and 1.875 Gb/s at 60-byte frames, below the 2.5 Gb/s of egress.
* The clock and reset logic is not scanned.
