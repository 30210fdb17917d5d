Run: the packed RTL with the new supply grid, up to detailed routing (stopped)
=============================================================================

Run ``full_packed``: ``make finish`` in a fresh clone of commit ff410a9 (the packed register arrays
of commit bd9ebcf, the supply fixes of runs/ir_grid_trial.rst and the legalization limit of
runs/place_packed_dpl.rst), with synthesis taken over from the failed run ``place_packed_dpl`` of
the same RTL. Flow stages ran at the fixed thread counts (four through placement, eight after).
The run reached detailed routing and stopped there, 30 minutes into it, when the machine was shut
down; its build folder was lost with the machine. It gave no routed figures. The next run,
``signoff_packed`` (runs/signoff_packed.rst), starts again from an empty build folder.

Stages
------

=============================  ==========  ===============================================================
Stage                          Time        Result
=============================  ==========  ===============================================================
Floorplan                      3 min       core 264.06 x 203.04 um at 52%, die 266.22 x 205.20 um;
                                           bumps 13 ``VDD``, 17 ``VSS``, 5 ``VDD_CH1``
Global placement               8.5 min     design area 26,643 um2
Detailed placement             19.4 min    largest move within the new limit, no violation
Repair after placement         3.4 min     106,150 cells, 16.3% SLVT, setup WNS -0.3 ps
Clock tree and its repair      10.6 min    before repair setup -41.0 ps, hold -106.5 ps; after it
                                           setup +0.1 ps, hold +7.9 ps; 936 channel 1 tree buffers
                                           in PD_CH1
Global route and its repair    10.9 min    before repair setup -141.2 ps, hold -47.3 ps; after it
                                           setup -66.8 ps (TNS -12.5 ns), hold +4.5 ps; no overflow
=============================  ==========  ===============================================================

The repair on global routes did not reach its trial's result (-10.4 ps, runs/grt_repair_trial.rst).
Its own table ended with the endpoints met at its 15 ps margin, on placement estimates of the nets
it changed::

       final |       0 |      91 |       14 |      0 |     3 |    +0.0% |   11.550 |   -19265.6 |        0.0 |     27 | u_ahb/ahb_hrdata\[26\]$_SDFFE_PN0P_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1335 hold buffers.
   [INFO FLW-0952] After global route: setup WNS -66.8 ps TNS -12486.9 ps, hold WNS 4.5 ps

Once the changed nets were routed, the worst path (``u_decode/lk_cla[10]`` to
``u_decode/fill0_data[125]``) crossed a BUFx24 net of 80.2 fF whose far load saw 329.6 ps of slew and
109 ps of wire delay, and its capture clock arrived 78 ps before its launch clock. A second pass of
repair on the global-route parasitics of the changed nets, after their incremental route, is the
next change to that step.

A clock-tree trial on this run's placed database moved each always-on tree buffer that the builder
had put inside the region to the edge on the side of its loads, not the nearest edge. The strip's
port registers then arrived at 467.9 ps on average at SS (placement parasitics), against 470.3 ps
with the flow's rule, with the same 506.7 ps worst arrival and 25.0 ps worst slew. It was not
adopted.
