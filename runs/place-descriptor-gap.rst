===============================================
Placement: the strip under the descriptor SRAMs
===============================================

Run full-23's worst slew misses lay on six ingress data nets (port_data[110] to [126])
that global routing took 4 to 7 mm round the middle bank row, because the strip between
the north bank row and the descriptor SRAMs was full (design review, M1). Three trials
placed the same netlist (full-23's synthesis and scan databases) with the tight H-tree
boxes of 124fe57 and ran the routing stage's global route, repairs and antenna rounds
(flow/route.tcl up to the guides), then read the guides and the global-route parasitics
at ss. A net counts as a detour where its guides' box exceeds its pins' box by more than
the given length (half perimeters).

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Worst setup / TNS after the routing stage's repairs (ns)
     - Worst hold (ns)
     - Detours over 300 um / over 1 mm
     - Slew and capacitance lines over the limits
     - Global route (um)
   * - s10-base
     - descriptor gap 130 um (full-22's placement)
     - -1.06 / -6.24
     - +0.37
     - 261 / 2
     - 469
     - 10,128,999
   * - s10-wide
     - descriptor gap 200 um
     - -0.18 / -0.27
     - +0.33
     - 218 / 0
     - 418
     - 10,040,700
   * - s10-wide-strip
     - 200 um, and a soft blockage over the strip between bank 7 and the keep-out
     - -0.47 / -1.67
     - +0.05
     - 218 / 5
     - 427
     - 10,017,482

In s10-base the two detours over 1 mm are port_data nets from x = 1,242 um, with guides
4.1 mm across for 1.6 mm of pins, as in full-23. In s10-wide no ingress data net is among
the 30 worst, and the worst detour is 967 um. The blockage over the strip in
s10-wide-strip moved 362 of the 410 named cells out of it (release scheduler streams,
the ingress data slice of banks 3 and 7, write data), but its detours moved to the west
of the central channel and its timing was worse, so it was not taken. The lines over the
limits in every trial are mostly the scan enable's nets to the clock gates' SCE pins,
which the routing stage's repair leaves alone under case analysis and the ECO's
electrical session repairs.

Tree at global route (gr_judge, flow's wire model at ss) for s10-wide: clk_mem pins 5.35
to 5.87 ns, clk_ing 5.43 to 5.86 ns, SRAM clock pins 5.35 to 5.76 ns; s10-base (runs,
cts-tight-boxes) 5.10 to 5.87, 5.20 to 5.71 and 5.22 to 5.61 ns.

The descriptor gap of 200 um (the descriptors at y = 1,707.80 um, 260 um below the north
edge) goes into the next full run. s10-wide's floorplan check passed.
