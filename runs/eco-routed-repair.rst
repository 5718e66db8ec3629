=========================================================
ECO: repair of the nets over the limits on extracted wires
=========================================================

The ECO's electrical session repairs slew and capacitance on a placement estimate of the
wires, since repair_design sees no wire on the nets that it makes when the parasitics
come from a SPEF. The estimate runs straight through the SRAMs, which block met1 to met4,
and a net with loads on two sides of one routes round it. On run full-24's final database
the nets over the limits at sign-off read 2.0 to 4.3 times the estimate's capacitance on
their extracted wires (for example _034718_, a buf_4 with 25 loads: 218 fF estimated,
480 fF extracted; net3984, two loads across bank 7's corner: 92 and 400 fF). Most were
repair buffers from placement that detailed placement had moved out of a bank to its
far edge (wire2923 and wire3376 at bank 5's south edge, with their loads north of the
row).

Change (235e34c, flow/eco.tcl): before the repair on the estimate, each session that
repairs slew and capacitance reads the nets over the limits on its own extracted wires,
with the case analysis on test_mode and scan_en lifted (SRAM inputs count only over the
specification's 0.5 ns). After the usual repair, each such net is repaired again on the
estimate with the wire model scaled by its ratio of extracted to estimated capacitance,
rounded up to 1.5, 2, 2.5, 3, 4 or 5, while every other net is held (dont_touch).
The same commit drops the slow session's repair_design (review N5).

Trial s11-eco-routed
====================

The electrical session alone, at 4 threads, on run full-24's database after its fast
session (eco_fast.odb), with the flow files of 235e34c less the catch round the violator
search; then extraction at ss (maximum rules) and report_check_types at ss with the case
analysis lifted, as for full-24's own electrical session's database.

.. list-table::
   :header-rows: 1

   * - Figure at ss, extracted
     - before the session
     - full-24's electrical session
     - s11-eco-routed
   * - slew / capacitance lines over the limits
     - 506 / 6
     - 172 / 5
     - 80 / 3
   * - worst slew (ns)
     - 4.71
     - 5.45
     - 3.71
   * - worst setup / hold slack (ns)
     - -1.20 / +0.42
     - +0.61 / +0.41
     - +0.61 / +0.41

The session found 30 nets over the limits on its extracted wires; the scaled repairs put
15 buffers into 12 of them and resized 5 cells (stage log). The misses left are on nets
that were within the limits when the session started and that its antenna rounds
rerouted after the repair: ing_reset_tree_net_409 (the same buf_8 and 21 loads) grew
from 1,237 to 1,853 um of wire and reads 3.71 ns at its RESET_B pins. The typical and
final sessions search again at their own corners; with slews at tt about 0.69 times
those at ss on these nets (full-24's sign-off: 2.18 against 3.19 ns at frame_sent's
RESET_B, 3.77 against 5.45 ns at head_valid[20]'s SCE), only a miss of about 2.2 ns at
ss or more still shows there, and a smaller one stays for sign-off. Taken into the flow;
run full-25 is the first full run with it.
