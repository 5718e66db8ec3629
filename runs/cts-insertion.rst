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
