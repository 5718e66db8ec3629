=====================================
Synthesis size and the STREAMS choice
=====================================

The first synthesis of the whole RTL (run synth-64, STREAMS 64, the flow's ABC script
that maps for delay and then buffers and sizes) gave 111,265 cells, about three times
the planned 38,000. Most of it scales with STREAMS: the scheduler's head registers and
search tree, the budget table and the per-stream queue registers.

.. code-block:: text

   111265 3.51E+06 cells
   Chip area for module '\muriqui_hfb': 3508347.448800
     of which used for sequential elements: 411259.430400 (11.72%)

The specification lets STREAMS range from 32 to 96, so 32 is the value nearest the plan.
At 32 streams the same script gave 78,464 cells (synth-32-delay). Yosys's default ABC
script, which recovers area, gave 55,558 (synth-32-area) for almost the same area,
because it leaves out the buffering and sizing passes.

We placed the area-recovering netlist once (place-32-area) to see whether the lower count
could stand. It missed clk_mem by 7.3 ns. The worst path runs through the scheduler's
group search, where ABC had split each high-fanout select into chains of five buf_1 and
clkbuf_1 cells of about 1.2 ns each:

.. code-block:: text

   10    0.072    1.323    1.160    8.525 ^ _53669_/X (sky130_fd_sc_hd__clkbuf_1)
   10    0.060    1.115    1.258    9.783 ^ _53670_/X (sky130_fd_sc_hd__buf_1)
   ...
                                    -7.335   slack (VIOLATED)

The delay-oriented script gave -0.19 ns on the same floorplan. We keep it and STREAMS 32.
The count stays above the customer's estimate of 38,000 and below the sign-off ceiling;
nothing was added or removed to change it.

.. list-table::
   :header-rows: 1

   * - Run
     - STREAMS
     - ABC script
     - Cells
     - Worst setup slack at placement
   * - synth-64
     - 64
     - delay, buffer, size
     - 111,265
     - not placed
   * - synth-32-delay
     - 32
     - delay, buffer, size
     - 78,464
     - -0.19 ns (an early placement of the flow)
   * - synth-32-area
     - 32
     - default
     - 55,558
     - -7.335 ns (place-32-area)
