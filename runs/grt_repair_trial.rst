Trial: timing repair inside the route stage, after the global route
===================================================================

Run ``grt_repair_trial``: a session of its own on the clean run's clock-tree database
(``4_cts.odb`` of run ``signoff_clean``), four threads, 22 minutes, nothing written back. It ran the
route stage's first steps (``flow/grt_pre.tcl``, pin access, the same global route), then the ECO's
repair sequence of commit a9d745f with the global route as the parasitics of the unchanged nets:

* record every cell; ``est::set_parasitics_src placement``; ``global_route -start_incremental``;
* ``repair_design``; ``repair_timing`` with a 15 ps setup and the 10 ps hold margin;
* lock the unchanged cells, ``detailed_placement`` (the domain-aware wrapper), unlock, supplies;
* ``global_route -end_incremental``, then timing on the global routes of every net.

From its log::

   [INFO FLW-9001] GRT before repair: setup -124.7 ps, hold -38.7 ps
   [INFO RSZ-0038] Inserted 201 buffers in 143 nets.
       final | ... |   15.599 | ... | u_ingress/req_skid_q\[9\]$_SDFFE_PN0P_/D
   [INFO RSZ-0051] Resized 48 instances: 6 up, 0 up match, 0 down, 42 VT
   [INFO RSZ-0032] Inserted 1468 hold buffers.
   Total          6420379       1792798           27.92%             0 /  0 /  0
   [INFO FLW-9002] GRT after repair: setup -10.4 ps, hold 4.6 ps

The incremental global route of the changed nets finished within the session (the same step had
not finished in 18 to 40 minutes on a database loaded from disk, runs/eco_second.rst), the
legalization met no DPL-0036, and the global route kept no overflow. The worst setup path left is
``u_decode/lk_cla[16]`` to ``u_decode/fill0_byte_en[7]`` (-10.4 ps); slew pins over the limit remain
in channel 1's command output (557 ps against 320 ps at ``_3952_/A2``), so a second slew repair on
the global routes is needed.

Before the global route's repair, its estimate of the unrepaired design (-124.7 ps setup,
-38.7 ps hold) lay within 10.2 ps and 3.8 ps of the extracted sign-off figures of the routed one
(-134.9 and -34.9 ps, run ``signoff_clean``). Not run: the detailed route of the repaired database,
and its extraction. The route stage does not carry this repair yet (``SKIP_INCREMENTAL_REPAIR`` and
``flow/route.mk``); it is the next change of the flow.
