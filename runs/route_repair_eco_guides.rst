Route stage repair and ECO guides: first steps run
==================================================

Two flow changes after run ``eco_reroute``, each run up to the end of its global route on the clean
run's databases (four threads, with other runs beside them):

Repair on global routes in the route stage (run ``grt_post_test``)
-----------------------------------------------------------------

``flow/grt_post.tcl`` now repairs slew, setup (15 ps margin, ``MTP_GRT_SETUP_MARGIN``) and hold after
the route stage's global route, with the sequence of run ``grt_repair_trial``. The route stage's
global-route step (``do-5_1_grt``) ran on ``4_cts.odb`` of run ``signoff_clean``::

   [INFO FLW-0953] Before the repair on global routes: setup WNS -124.7 ps, hold WNS -38.7 ps
   [INFO RSZ-0038] Inserted 201 buffers in 143 nets.
   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0032] Inserted 1468 hold buffers.
   Total          6420379       1792798           27.92%             0 /  0 /  0
   [INFO FLW-0963] Supply pins: 32037 on VDD_CH1, 93738 on VDD, 0 on the wrong rail, 0 open
   [INFO FLW-0952] After global route: setup WNS -10.4 ps TNS -108.2 ps, hold WNS 4.6 ps
   5_1_grt                         1538           4355 77cdf0169becd0041d0a

It gave the figures of the trial, in 25.6 minutes at 4.4 GB. Not run yet: the detailed route of
that database and everything after it.

ECO: old guides for unchanged nets (run ``ecotest_guides``)
-----------------------------------------------------------

``flow/eco.tcl`` removes the wires of the nets whose cells changed again, and
``flow/eco_route.tcl`` global-routes only those nets, around the wires of the others; every other
net keeps the guide that the route stage gave it, and then all signal wires are removed, so that the
detailed router starts from guides alone, as in the route stage. On ``6_final_routed.odb`` of run
``signoff_clean``::

   [INFO FLW-1002] The repair changed the cells of 3030 nets; their wires are removed.
   Total          4520473         49560            1.10%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 3030
   [INFO FLW-1008] Removed the wires of 115530 nets; 0 nets with two or more pins have no guide.

The repair's figures were those of run ``eco_reroute`` (+20.1 ps setup, +10.0 ps hold before
routing). The global route saw the other nets' wires as blockages (4.52 M of 6.42 M resources
left) and had no overflow.

The detailed route of that ECO database (``flow/eco_detail.tcl``, eight threads) was started after
it. Its first pass ended with 43,184 violations at 38.8 GB after 30.7 minutes, as the route stage's
had (43,955, 38.3 GB, 27.5 minutes). It was stopped in its second pass, unfinished, to make room for
a CI run of the new head before the session ended. Its timing is not known.
