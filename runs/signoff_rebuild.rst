Run signoff_rebuild: make signoff from an empty build folder
=============================================================

The build folder of run ``signoff_tree`` was lost with its machine, so ``make signoff`` ran again
from an empty build folder in a clean clone. The clone started at commit b97e97c (the clock tree
step names its nets with a ``_net`` suffix) and took main again before the clock tree (12a0740,
stamps of their own for global and detailed route) and before the ECO (dc73278, detailed route,
finishing and the ECO on 12 threads). The detailed route of the route stage ran as ``make route
FLOW_LATE_CORES=12`` by hand, as a trial of the thread count, and the rest ran in ``make signoff``.
No RTL, constraint or floorplan file changed from run ``signoff_tree``.

Stages
------

Times are from the stamps' and logs' dates. The machine ran nothing heavy beside the flow.

=============================  ==========  ===============================================================
Stage                          Time        Result
=============================  ==========  ===============================================================
Synthesis and scan swap        2.6 min
Floorplan                      1.4 min
Placement and its repair       20 min      106,150 cells, 16.3% SLVT, setup WNS -0.3 ps
Clock tree and its repair      8 min       strip branch of 109 leaf buffers in 5 bands from
                                           ``clknet_2_3_0_clk_regs`` (-8.3 ps from the mean); before
                                           repair setup -41.0 ps, hold -53.3 ps; 6,641 hold buffers;
                                           after it setup -0.2 ps, hold +7.9 ps
Global route and its repair    11.5 min    before repair setup -120.7 ps, hold -28.2 ps; 929 hold
                                           buffers; after it setup -49.8 ps (TNS -11.3 ns), hold -9.5 ps
Detailed route, 12 threads     49 min      violations after each pass 45,763, 8,135, 6,126, 169, 5, 0;
                                           router 44 min 47 s, peak 44.3 GB
Finishing                      7 min       the finished database of run ``signoff_tree``
ECO, 12 threads                64 min      1,310 changed nets, 172 slew and 472 hold buffers, global
                                           route 4 min, detailed route from guides 44 min 39 s (peak
                                           44.7 GB, 0 violations), final report and GDS 6 min
Views                          3 min       GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, UPF,
                                           drop maps
=============================  ==========  ===============================================================

Every figure through finishing equals run ``signoff_tree``'s, and so do the detailed router's
violation counts on 12 threads against 8. The flow repeats, and the router's result does not depend
on its thread count here. The ECO found no net named like an instance (``Renamed 0 nets``), since
the clock tree step now names its own nets.

The whole flow, from an empty folder to the ECO's GDS, took 2 h 44 min. Run ``signoff_packed``
took 4 h 27 min to the finished database alone, with 2 h 54 min in detailed routing on 8 threads.
The route stage's first two passes took 14 min 25 s and 15 min 22 s here, where that run's took an
hour and 47 minutes. The pass lengths point to the machine more than to the thread count, since
the router's CPU time over elapsed time was 11 on 12 threads.

ECO
---

From the ECO's logs::

   7_eco     [INFO FLW-1019] Renamed 0 nets that shared an instance's name.
             [INFO FLW-1001] Before the ECO: setup WNS -64.25 ps at SS, hold WNS -7.66 ps at FF
             [INFO RSZ-0038] Inserted 172 buffers in 146 nets.
                 final | ... |   20.785 |   -18673.3 | ... | u_ch0/u_queue/entry_hit\[4\]$_DFFE_PP_/D
             [INFO RSZ-0032] Inserted 472 hold buffers.
             [INFO FLW-1002] The repair changed the cells of 1310 nets; their wires are removed.
   6_report  [INFO FLW-0955] Final: 118392 cells, 15890 um2 of standard cells, 0 routing violations,
             slack slow -37.76 25.45 fast 273.40 0.01

The repair reached +20.8 ps on the old wires, and the route from guides lost 58.5 ps of it. Run
``signoff_packed_eco``, on the earlier tree, kept +9.5 ps through the same step.

Sign-off
--------

``signoff run signoff/mtp.toml -j 8`` from ``make signoff-full``, with the pending list of commit
dc73278. The lines that the run printed by 17:40::

   PASS  size  structure  bench  design  equiv  coverage  lvs  grid  gatesim  power  placement
         crossings  drc  rtl  macros  mutants  parasitics  corners  ir
   OPEN  electrical   10 of 19 items passed, 1151 s
         fail slew/func/SS: 51 pins over; worst u_ch1/u_read_buffer/_15250_/A2 0.3819 ns (at most 0.32)
         fail slew/func/TT: 47 pins over; worst u_ch1/u_command_output/_4279_/A1 0.3497 ns
         fail slew/func/FF: 58 pins over; worst u_ch1/u_command_output/_4279_/A1 0.3691 ns
   FAIL  slack        64 of 66 items passed, 1157 s
         fail setup/func/SS: -0.037755 ns (at least 0), u_ingress/fill1_valid[1]$_SDFF_PN0_/QN to
              u_ch1/u_queue/entry_hit[15]$_DFFE_PP_/D; 18 of 36547 endpoints miss, by 0.3028 ns in all
         fail setup/ch1off/SS: the same path and figures

Every hold item passed at both corners in every mode, and so did setup at FF and in ``shift``. The
two setup misses have no pending row, so slack fails. Slew is open on its row, with fewer pins over
than the row's figure (51 against 72 at SS, worst 381.9 ps against 494.5 ps).

The setup miss
--------------

All 18 endpoints are ``entry_hit`` registers of the channel 1 queue, fed from
``u_ingress/fill1_valid[1]``. From the sign-off report (func, SS)::

   u_ingress/fill1_valid[1]$_SDFF_PN0_/QN   SDFHx1     3.2 fF            0.4698
   u_ingress/_05885_/Y                      INVx4     29.9 fF  130 ps    0.5226
   u_ch1/place17116/Y                       BUFx3                        0.6034
   u_ch1/wire27137, wire28183               BUFx16f   47.3 fF            0.6621
   u_ch1/u_queue/_13915_/Y                  NOR2x2     9.5 fF  114 ps    0.8168
   u_ch1/u_queue/place15753, load_slew20218, place15752 (51 loads, 48 fF) 1.0353
   ... AND5, AO32, AO22, OR4, AO221, AO32, BUFx3, AO221                  1.5117 arrival
   capture clock at u_ch1/u_queue/entry_hit[15] (channel 1 gated tree)  1.5194
   slack                                                                 -0.0378

The path crosses from the always-on ingress into PD_CH1 and fans the queue's hit decode out over
three buffers. The next ECO round, or a wider setup margin in the ECO's repair, has to take it; both
need a routed database, which this build has.

Verdict
-------

The run of ``make signoff`` ended ``SIGNOFF FAIL mtp (not signed off): 24 passed; failed: slack,
clocks; open: electrical, record``. Slack failed on the two setup misses, which had no row, and
clocks failed only on its port skew row: port skew now passes after the ECO, so the row was stale
("nothing fails under the pending row mtp:clocks:port_skew/*"). Clock slew and every other clock
item passed. Static drop read 1.44% on ``VDD``, 2.36% on ``VDD_CH1`` and 2.40% on ``VSS``.

The project's checks (``make -k checks``) then passed on the ECO database: xreset, scan shift,
clamps, xprop, and the SLVT share (14.7%) and utilization (54.2%).

With the pending list of commit 8999ee9 (setup rows added, port skew and record rows removed), a
second full run, ``signoff run signoff/mtp.toml --record -j 8`` on the same build from a clean clone
of that commit, ended::

   SIGNOFF OPEN mtp (not signed off): 25 passed; open: slack, electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Every miss is on the pending list with its figure, and runs/signoff.csv holds the figures of that
run. That second run used the testbench of commit 88e8b94 for bench, coverage, mutants and gatesim,
and all four passed.

Tried and dropped
-----------------

A way to route only the ECO's changed nets, with every other net made special in a scratch
session, was tried outside the repository on a test array of 8,048 cells. It left one short at a
new hold buffer under an unchanged wire in every try, and its memory followed the design's size
more than the count of routed nets (2.2 GB for 116 nets against 2.9 GB for all). With the ECO's
route from guides at 64 minutes on 12 threads, it was not pursued.
