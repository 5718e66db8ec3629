==========================
Clock tree: insertion delay
==========================

A dry run of the clock tree stage (cts-dry) on an early full-size placement showed the
divided clocks arriving far later than the 4.0 ns that the specification allows:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - After the tree: max / mean / skew (ns)
     - After balancing: max / mean / skew (ns)
     - Fast corner: max / skew (ns)
   * - clk_line
     - 669
     - 3.39 / 3.05 / 1.37
     - 3.46 / 3.30 / 0.28
     - 1.36 / 0.14
   * - clk_mem with SRAM pins
     - 7,773
     - 5.65 / 5.12 / 1.86
     - 5.72 / 5.45 / 0.71
     - 2.17 / 0.36
   * - clk_ing with clk_ing_o
     - 2,408
     - 5.52 / 5.33 / 1.79
     - 5.53 / 5.46 / 1.10
     - 2.04 / 0.42

The latest clk_mem path spends 0.76 ns from the port to the root OR gate, 0.78 ns in the
divider register, 0.59 ns in the bypass mux, 1.66 ns in five tree levels, 0.36 ns in a unit
clock gate and 1.50 ns in four levels after it. About 2.1 ns go before the tree starts, so
the stock tree builder cannot reach 4.0 ns on this die. With clk_line held to 3.3 ns the
cross-domain skew is about 2 ns.

The dry run also showed the domain reset nets buffered as chains of fifteen buf_16 cells,
which breaks the recovery checks, and scan_en left unbuffered with about 10,800 loads.

Run full-3 builds each divided clock from a clkinv_16 trunk with taps in 400 um regions,
upsizes the bypass muxes, estimates clock wires with extracted capacitance (0.21 fF/um at
the maximum rules against the LEF's 0.09), and disables the bypass select arc in the
constraints, through which static timing had traced the divided clocks' late latency a
whole root tree and a register too late (about 2.3 ns). Figures at ss from the tree stage,
with estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion max (ns)
     - Mean (ns)
     - Skew (ns)
   * - clk_line
     - 1,147
     - 3.67
     - 3.59
     - 0.42
   * - clk_mem
     - 11,321
     - 6.29
     - 5.60
     - 1.11
   * - clk_ing
     - 1,710
     - 6.80
     - 6.21
     - 4.49

The domain reset nets and scan_en now get balanced buffer trees at placement (7,932 reset
loads under 340 buffers, 14,304 scan_en loads under 852), which raised the worst reset
recovery slack from +1.25 to +6.88 ns. The latest clk_mem path spends 1.9 ns before any
tree (port, root OR gate, divider register, bypass mux), 1.74 ns in the trunk and its tap,
and 2.57 ns below the tap and the unit clock gate. At ss every buffer level costs 0.35 to
0.6 ns and repeated clock wire about 0.45 ns/mm, and the far clk_mem sinks lie 2.3 mm from
the root, so we do not see a tree on this die that reaches 4.0 ns. Three attempts missed
it: the stock tree with tuned settings (7.1 ns with extracted wire capacitance), the trunk
(6.3 ns) and the trunk with fewer levels below the taps (no gain).

The spread placement of runs full-6 to full-9 (density 0.35) puts the sinks farther
apart, and the trees got longer. Figures at ss from the tree stage, with estimated
parasitics, after the delay balance:

.. list-table::
   :header-rows: 1

   * - Run
     - clk_line max / mean (ns)
     - clk_mem max / mean / skew (ns)
     - clk_ing max / mean (ns)
     - Hold buffers (ss + ff)
   * - full-8, clk_line held to 3.3 ns
     - 3.54 / 3.42
     - 6.95 / 5.98 / 1.28
     - 8.42 / 7.67
     - 10,228
   * - full-9, clk_line to the divided mean, clk_ing_o balanced
     - 5.56 / 5.43
     - 6.96 / 5.77 / 1.56
     - 7.36 / 5.85
     - 9,454

In full-8 a reading of the tree database put every clk_ing register between 4.0 and
6.1 ns. The flow's 8.42 ns is the latest of all the sinks that its report counts, and
we did not trace which one it is. Balancing clk_line to the divided clocks gives up the 3.5 ns
clk_line limit, which full-8 missed by 0.04 ns anyway, for skew between the domains
that exchange data. At ss the hold endpoints fell from 8,845 to 1,285. At ff the divided
trees, whose delay is mostly long wire, arrive later than the cell-heavy clk_line
leaves, and the fast-corner repair rose from 4,731 to 6,105 buffers.
