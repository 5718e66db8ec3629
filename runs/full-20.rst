=======
full-20
=======

Run full-20 is ``make signoff THREADS=8 RECORD=1`` in a clean clone of 1a837e1, started
with an empty build folder. 1a837e1 keeps every trunk cell out of the macros, their halos
and the blockages, holds the SRAM inputs to 0.5 ns in the run-time Liberty and adds the
ECO's final session. While the run was routing, the clone was brought to 8ab5eef, which
changes only the ECO, the views and the documents, ahead of any stage that they feed.

The tree stage read WNS -1.06 ns (TNS -4.78 ns) at ss after its repair, and hold +0.10
ns at ff after its own. Global routing then ended with 124 overflows after 50 extra
iterations, almost all on met3:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            977996        445657           45.57%             1 /  0 / 11
   met2           1002959        428712           42.74%             1 /  1 /  7
   met3            859158        337837           39.32%             2 /  0 / 105
   met4            545103        124104           22.77%             0 /  1 /  1
   Total          3385216       1336310           39.47%             4 /  2 / 124

The overflowed gcells lie in two strips at the north row's write pins: at x 2,470 to
2,505 um between banks 6 and 7 and the keep-out (62 um), where the write data of banks
2, 3, 6 and 7 passes, and at the corner of the descriptor macros at x 1,835 um, in the
65 um strip between the north row and the descriptors. The north row is mirrored, so
its write pins face both strips, and the descriptors' write pins face the second one. A
trial of the final ECO session on full-19's layout had already shown the same strip:
its repair buffers there routed with up to 1.14 pF round the macros, bank 5's din0[27]
reached 14 ns at ss, and one net kept 32 shorts into the descriptor macro through 24
passes.

Repair on global-route parasitics took setup to -1.33 ns and then found 203 endpoints
short of hold, the worst -6.99 ns at bank 6's din0[20]. After 210 iterations hold repair
still read -6.48 ns, and the run was stopped there. Run full-21 (d541156) widened both
strips; its global routing had no overflow and its worst hold at that point was -0.49 ns.
