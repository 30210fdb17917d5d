ECO repair and its routing step
===============================

Three tries of the ECO stage (``flow/eco.tcl``) ran on copies of the routed database of run
``finish_strip``, each on eight threads, to find why the first one stopped and what its routing step
costs. None of them was run to the end, so none wrote a database.

Repair
------

The first try stopped with RSZ-0074 because the resizer took the parasitics of the nets that it
changed from global routes, and a database loaded after detailed routing holds only part of them. The
stage now sets the estimate source to placement after reading the extracted SPEF of each corner, so
that changed nets are estimated from their Steiner trees and every other net keeps its extracted
values. The repair then ran through::

   [INFO FLW-1001] Before the ECO: setup WNS -188.58 ps at SS, hold WNS -119.83 ps at FF
   [INFO RSZ-0038] Inserted 266 buffers in 252 nets.                      (repair_design)
       final |  5 | 265 | 51 | 6 | 12 | +0.0% |  0.317 | ... | u_decode/fill0_slot[2]/D
   [INFO RSZ-0046] Found 1890 endpoints with hold violations.
       final |  1 |  34 |  0 | +1.0% |  2.412 | 0.000 | u_ch1_port/entry0_ctrl_q[4]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup went from -188.6 ps to +0.3 ps and hold from -119.8 ps to +2.4 ps at FF, with the changed nets
estimated. Most hold buffers went into the channel 1 read buffer, where the channel 1 clock tree
arrived late (see run ``cts_clean`` for its cause). These figures are not sign-off's: they have not
been extracted again.

Routing step
------------

.. list-table::
   :header-rows: 1

   * - Try
     - Legalization
     - Nets routed again
     - Global routing
   * - ``eco_second``
     - every cell free
     - 16,087 (the legalizer shifted about 89,000 cells by 0.1 um on average)
     - ``global_route -end_incremental`` had not finished after 40 minutes; stopped
   * - ``eco_third``
     - unchanged cells locked
     - 8,747
     - the same step had not finished after 18 minutes; stopped to leave memory for the clean run's
       detailed routing
   * - ``eco_fourth``
     - unchanged cells locked, a full ``global_route`` first
     - 8,747
     - stopped after a few minutes in the incremental step, for the same reason

The incremental global router is meant to reroute only the nets that changed, but started on a
database loaded from disk it appears to take on far more. The stage now locks unchanged cells around
legalization and routes the whole design globally after the changes (four minutes in the route
stage), with the route stage's clock layers, before detailed routing takes the nets left without
wires. That form has not run yet on its own; its first run is the one inside ``make signoff``.

The reset-synchronizer delay chains (six buffers on each of the two reset nets) were added in the
third and fourth tries; they leave the functional figures unchanged, as expected, since both reset
pins are bounded by a maximum delay there.
