======================================================
Closing session: a setup repair that stops on RSZ-0074
======================================================

Trial closing-rsz, on run full-34's balanced database (build/balance/eco_skew.odb of
5d5ca36's RTL) and the closing session's extraction of it, 6 threads, in a scratch
folder. Only the closing session's repair (flow/eco.tcl, session closing) was run; its
routing was not.

What runs full-32 to full-34 did
================================

The closing session's setup repair stopped at once with RSZ-0074: "Failed to build tree
from global routes for pin 'u_egress\/slot_req$_DFFE_PN0P_/Q' and net 'slot_req' at grid
(1845750, 589950): found route to 1 pins, expected 6". The session's report read "no net
to route again found in the message", and the repair was repeated without buffering. The
error that catch returns is the message ID alone ("RSZ-0074"), so the net's name, which
only the logged message gives, was never found, and the global reroute of the named net
that the flow provides for such a stop never ran.

What the trial did
==================

With the repair's output captured and the net's name read from it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What
     - Result
   * - 1
     - repair_timing -setup with buffering
     - RSZ-0074 at slot_req, WNS -0.683 ns at its start
   * - 2
     - slot_req routed again globally (a pin disconnected and connected again, then the
       incremental global route), the repair repeated
     - RSZ-0074 at slot_req again, same grid cell and "found route to 1 pins, expected
       6"; WNS -0.557 ns at its start
   * - 3
     - slot_req held as it is (set_dont_touch), the repair repeated with buffering
     - done: 1 cell sized up and 4 pin swaps, WNS +0.333 ns on the session's estimate,
       no buffer needed

Run full-34's repair without buffering made the same kind of moves (1 cell sized up, 4
pin swaps) and read +0.328 ns at 14 threads. Why slot_req's route, read from the guides,
reaches none of the net's other pins from the driver's routing cell was not traced; its
guides in the database join the driver's cell to every pin.

What changed
============

flow/eco.tcl reads the net's name from the logged message, routes the net again
globally once, then holds it (dont_touch) and repeats the repair with buffering
elsewhere, and lifts the hold after the repair. The repair is repeated without buffering
only when it still stops. No layout has been finished with this change: run full-35's
closing session is full-34's.
