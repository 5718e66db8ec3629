==========================
Bench: egress throughput
==========================

The first integrated bench run (bench-1) measured 2.437 Gb/s in the workload run against
the required 2.5. The drain window held 19 gaps of 2 to 7 idle cycles, each after a frame
whose last row had only a few words. With two row slots and two credits, the credit round
trip (egress releases a row, the buffer manager reads the banks, the row arrives) takes
about 8 clk_line cycles, longer than a short last row plus the next row.

Egress now holds three rows and the buffer manager has three credits. Every pair of
consecutive rows holds at least 9 words, so the two rows behind the one being sent always
cover the round trip. A unit sweep over all pairs of 13 frame lengths and every length from
60 to 2,048 bytes found no gap, and the worst pick-to-start time was 15 clk_line cycles.
bench-2 measured:

.. code-block:: text

   FIGURE egress_gbps 2.500
   FIGURE release_latency_cycles 11

The same round of runs found a cut clk_ing_o pulse at scan exit when test_mode fell while
scan_clk was high. The bypass muxes had switched on test_mode directly. They now take the
gated scan clock and switch on a register clocked by the falling edge of the root clock,
and the alignment run passes at every phase.
