ECO on the clean run's routed database
======================================

The clean run (``make signoff`` in a fresh clone) routed with no violation and then entered the ECO
stage three times. Each time the repair succeeded and the detailed routing of the repaired database
was stopped by the kernel for memory. No ECO database was written, so the views and the sign-off
verdict of this run are of the finished database before the ECO.

Repair
------

Starting from the extracted parasitics of both corners, the repair gave the same figures on every
try (estimates for the changed nets, before any new extraction)::

   [INFO FLW-1001] Before the ECO: setup WNS -134.91 ps at SS, hold WNS -34.89 ps at FF
   [INFO FLW-1007] Delayed net1028 by 6 buffers into 2 reset synchronizer pins.
   [INFO RSZ-0038] Inserted 195 buffers in 145 nets.
       final | 0 | 47 | 2 | 0 | 1 | +0.0% |  3.995 | ... | u_tracker/cleanup_entry[1]/D
   [INFO RSZ-0046] Found 988 endpoints with hold violations.
       final | 0 | 1278 | 0 | +0.3% | 10.009 | 0.000 | u_ch1/u_read_buffer/slot_free[6]/SI
   [INFO FLW-1002] Routing 2964 nets again.

With the channel 1 tree in its domain the routed hold miss before the ECO was -34.9 ps, against
-119.8 ps in run ``finish_strip``, and the repair needed 1,278 hold buffers, where run ``eco_second`` put more than 1,700 into one of its passes.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Try
     - Session
     - Stopped at
   * - ``eco_clean_first``
     - repair and routing in one session, eight threads, a sign-off early run beside it
     - 43.5 GB, 20% of the first detailed-routing pass
   * - ``eco_clean_second``
     - the same, nothing beside it
     - 49 GB (kernel log), 20% of the first pass
   * - ``eco_clean_third``
     - routing in a session of its own, six threads
     - 41.7 GB at 20% of the first pass, then stopped by the kernel

The route stage itself peaked at 43.4 GB on eight threads for the whole design, and reached 37 GB
only at 80% of its first pass. The ECO's passes grow much faster. Its global route (run in full, as
the incremental form did not finish, runs/eco_second.rst) routed only the 2,964 nets without wires
and reported 1.03% usage, so it took the routed wires of every other net for free space. The
detailed router then met those wires on every guide. That is the likely cause, and it is not proven.
An ECO needs a global route that counts the existing wires, or a routing step that keeps the changes
local; the next tries are the incremental global route started from guides read back into the
session, and fewer threads.
