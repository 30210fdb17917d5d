Run signoff_handshake: the whole flow and sign-off with the register handshake mend
===================================================================================

``make vt`` ran in a clean clone of commit 260c0cd with an empty build folder. The commit brings the
synchronized answer tag and the drain after a fabric reset (commit abf9022, run
``handshake_left_over``), the tag crossing's 555 ps bound and the request-capture constraint that
names the tag flop by its synthesized name. No flow script changed since run ``signoff_closure``. No
file was changed in the clone during the run. ``make signoff`` then ran in the same clone, pulled to
commit ece5435, which changes only the pending list and the README, so no flow stage ran again, and
the sign-off ran with ``--record``.

Two earlier starts were stopped. The first ran on abf9022, before the tag's bound was tightened. The
second ran on 95536d2 and stopped at the placement check::

   [WARNING FLW-0982] constraints that match nothing: STA-0349] instance 'u_csr/tag_q*' not found.; 349
   [ERROR FLW-0983] 1 placement checks failed.

The tag register now drives the answer's tag output, and synthesis names the flop after that output
(``u_csr/ack_tag$_DFFE_PP_``). Commit 260c0cd names it so in the request-capture constraint.

Stages
------

===========================  =========  ===================================================================
Stage                        Ended      Result
===========================  =========  ===================================================================
Synthesis                    15:02      outline as in run ``signoff_closure``: core 264.384 x 203.580 um,
                                        die 266.544 x 205.740 um (54,839 um2)
Floorplan                    16:06      from 16:04 (synthesis kept from the first start)
Placement and its repair     16:33      107,518 cells, 52.0% utilization, 15.3% SLVT, setup WNS -82.0 ps
                                        TNS -4,157.7 ps, hold -5.8 ps, no congested gcell
Clock tree and its repair    16:46      port-leaf step: 7 delay buffers, worst +35.8 ps at the estimate
Global route and its repair  17:02      before repair setup -57.5 ps, hold -55.3 ps; round 1 -44.0 ps,
                                        round 2 -55.9 ps (TNS -825.2 ps), hold +10.0 ps
Detailed route, 12 threads   18:09      54.6 min, peak 45.7 GB, 0 violations at the end
Finishing                    ~18:11     119,708 cells, 16,106 um2, setup -91.01 ps at SS, hold -4.05 ps
                                        at FF (extracted), 0 route DRC
ECO repair                   18:24      no port leaf outside 44 ps, worst +33.6 ps; 1,042 buffers in
                                        747 nets for slew, 412 hold buffers; 325 new repeater nets over
                                        12 loads split with 570 buffers; 3,363 changed nets
ECO global and detailed      19:28      detailed route from guides, 61.3 min on 12 threads, peak 45.6 GB,
route                                   0 violations at the end
Threshold-voltage stage      19:32      before it setup -38.40 ps at SS, hold +5.03 ps at FF, 32 pins
                                        over the slew limit; 174 cells to SLVT for setup and 4 drivers
                                        for slew; after it setup +12.03 ps, 24 pins over
Final report                 19:38      121,754 cells, 16,421 um2, setup +12.03 ps at SS, hold +3.08 ps
                                        at FF, 0 route DRC
===========================  =========  ===================================================================

The flow took 3 h 34 min from the floorplan, against 3 h 21 min from an empty folder in run
``signoff_closure``. The second round of the global-route repair made setup worse here (-44.0 to
-55.9 ps), and the finished database came out at -91.0 ps against -62.5 ps. The ECO and the
threshold-voltage stage still closed setup in the flow's own timing.

Sign-off
--------

``make signoff`` (views, ``signoff run signoff/mtp.toml --record -j 8`` and ``make -k checks``) ran
from 19:45 to about 21:21; the routing check was the longest at 4,956 s::

   SIGNOFF OPEN mtp (not signed off): 26 passed; open: electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 20 pins over; worst u_ch1/u_write_buffer/u_beat0/wire32170/A 0.3356 ns (at most 0.32)
   PASS  goals        3 of 3 items passed
         pass die_area_um2 54839 (at most 54850)
   PASS  slack        66 of 66 items passed
   PASS  crossings    15 of 15 items passed

Clocks, ir, LVS, DRC, routing, grid, power, gatesim, equiv, rtl, mutants, coverage and the bench
passed. ``lock`` is not applicable in a clone outside the project's home, and ``record`` wrote its 18
figures to runs/signoff.csv, committed with this record. The crossings check takes the tag's new
synchronizer (``u_ahb.u_tag_sync``) and the read data as a qualified crossing.

=============================  ======================  ======================
Figure                         signoff_closure         signoff_handshake
=============================  ======================  ======================
setup slack at SS              +17.2 ps                +12.0 ps
hold slack at FF               +5.6 ps                 +2.3 ps
port skew at SS / TT / FF      33.8 / 36.4 / 38.1 ps   30.6 / 30.5 / 31.2 ps
clock slew at TT               30.6 ps                 28.1 ps
slew pins at SS / TT / FF      19 / 13 / 15            20 / 18 / 23
drop VDD / VDD_CH1 / VSS       1.186 / 1.743 / 2.141%  1.206 / 1.737 / 2.144%
cells, standard-cell area      122,740, 16,487 um2     121,754, 16,421 um2
die area (goal)                54,839 um2 (54,650)     54,839 um2 (54,850)
=============================  ======================  ======================

Project checks
--------------

``make -k checks`` on the final database: xreset, handshake-check (all five parts), scan-sim,
clamp-check, xprop and vt-report passed (SLVT share 14.0%, utilization 55.0%, so its pending row is
off). The clock-tree check failed on the ``clk`` registers of both domains: PD_TOP up to +87.9 ps from
its mean at SS (skew 125.2 ps), PD_CH1 up to +69.8 ps (skew 107.4 ps), against 55.55 ps. PD_TOP
passed in run ``signoff_closure``, so the spread moves with the placement of each run. Both are on
the pending list.

What is left
------------

The slew misses are on a few channel 1 nets whose wires are too long for their drivers after the
split, and no step balances the internal ``clk`` registers after the route.
