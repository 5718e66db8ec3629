=======
full-32
=======

Run full-32 lays out the RTL of 5d5ca36 with the flow of cae1ee1: the flow of eaefb34
with a shorter ECO order, so that a build from an empty folder to sign-off fits one
session. The antenna rounds, which took five sessions and up to three rounds each, are
made in the final session (two) and the touch-up stage (one) only; the typical and final
sessions repair hold only; the closing session has no marker passes; and after the ECO's
sessions up to the typical one come the balance stage, the closing session, the final
session, the touch-up stage (slew and capacitance at ss, last) and the reroute. The
retouch stage is no longer in the chain. It is one build from a clean clone of main at
3d90fb6, brought to cae1ee1 before its ECO, with an empty build folder, on a machine of
the same kind as full-28's (15 cores, 47 GiB), started at 15:18 as ``make route
THREADS=12`` and continued by a script as ``make eco``, ``make balance``, ``make
closing``, ``make final``, ``make touchup``, ``make reroute``, ``make finish`` and
``make views``, each at 12 threads; once its views were committed on main, the clone was
brought to that commit and ran ``make signoff THREADS=12 RECORD=1``.

Synthesis, placement and tree
=============================

Synthesis gave 80,192 cells, and the tree stage estimated insertion at 5.296 / 5.232 /
5.290 ns (clk_mem / clk_line / clk_ing) with clk_mem's skew at 0.517 ns, setup -1.54 ns
and hold +0.25 ns after its repair and legalization, exactly run full-30's figures, which
repeats the flow at 12 threads on a new machine of the same kind.
