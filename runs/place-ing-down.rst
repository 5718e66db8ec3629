=====================================
Placement: the ingress reset level path
=====================================

Runs place-1 and place-2 placed the same 78,369-cell netlist at 12.8 ns. place-2 differs
only in the floorplan: the middle channel grew from 120 to 140 um and the reset pins moved
east of clk_line, because the floorplan check found ts_time[61:63] in front of bank 1.
Both runs had one failing clk_mem path family, which grew from -1.04 ns to -1.76 ns:

.. code-block:: text

   Startpoint: u_clock_reset/ing_up$_DFFE_PN0P_ (clocked by clk_line)
   Endpoint: u_buffer_manager/link[11][6]$_DFFE_PP_ (clocked by clk_mem)
     ...
                                    -1.755   slack (VIOLATED)

The start is the clk_line register that tells the divided domains that ingress is in
reset. The buffer manager used it directly in its beat, allocation and link-table logic,
so about 20 levels had one clk_line period. We now sample it in clk_mem first. Ingress is
already in reset when the level rises and sends no beat, so the extra cycle changes no
behaviour, and all twelve bench runs still pass. The other clocks met: clk_line +0.42 ns,
clk_ing +7.73 ns. Shift mode met with +2.82 ns, and check_setup was clean in both modes.

The next placement comes from the full flow run after this change.
