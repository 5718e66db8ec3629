=======
full-21
=======

Run full-21 is one build from a clean clone of d541156 with an empty build folder, at
six threads: ``make route THREADS=6``, then ``make views`` and ``make signoff RECORD=1``
in the same build, each at six threads. d541156 differs from the flow of full-20 only in
the macro positions. The north row stands 110.7 um below the keep-out instead of 62 um,
and the descriptor macros 133.8 um above the north row instead of 65 um, so the strips
that the north row's write pins face are about twice as wide. The central channel
shrinks from 673.7 to 625.4 um. The outline and starting utilization (45.2%) stay.

Placement and tree
==================

With ideal clocks, placement read -3.27 ns on clk_line and -1.73 ns on clk_mem (full-19:
-4.76 and -2.28 ns). The tree step placed 615 trunk inverters, none inside an obstacle,
and balanced the regions with 452 delay cells. Its own report (the flow's wire model, no
derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Insertion at ff (ns)
     - Skew at ff (ns)
   * - clk_line
     - 1,149
     - 5.42
     - 0.37
     - 2.01
     - 0.15
   * - clk_mem
     - 11,321
     - 5.41
     - 0.47
     - 2.01
     - 0.19
   * - clk_ing
     - 1,709
     - 5.35
     - 0.37
     - 1.97
     - 0.13
   * - clk_ing_o (pin)
     - 1
     - 6.07
     -
     - 2.25
     -

Setup repair after the tree reached -0.155 ns at ss (three endpoints on time_base's high
word), and hold repair at ff inserted 169 buffers.

Routing
=======

Global routing took 3 min 38 s and ended without overflow (full-20: 124 after 50 extra
iterations, 13 min 36 s), with 13% less wire demand:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            977738        406996           41.63%             0 /  0 /  0
   met2           1002516        380528           37.96%             0 /  0 /  0
   met3            859298        285700           33.25%             0 /  0 /  0
   met4            545024         93192           17.10%             0 /  0 /  0
   Total          3384576       1166416           34.46%             0 /  0 /  0

Repair on global-route parasitics left setup at -0.877 ns (TNS -7.6 ns, time_base's high
word) and found 48 endpoints short of hold, the worst -0.485 ns, which 73 buffers
closed (full-20: 203 endpoints and -6.99 ns). Detailed routing converged without a marker
in 12 passes, and so did its antenna round:

::

   markers per pass   95215 52020 47775 8050 956 117 58 28 28 4 4 0
   antenna round 1    64724 19480 17231 4170 765 101 28 21 21 0

After detailed routing 518 nets broke the antenna ratio, and 101 after the first round.
