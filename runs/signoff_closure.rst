Run signoff_closure: the whole flow and sign-off with the register repair and every closure fix
================================================================================================

``make vt`` ran in a clean clone of commit 50e659d with an empty build folder
(/var/cache/mtp/c13build). The commit brings the register handshake repair and the clean-up error
count, the shift mode's free scan enable, the ECO's split of new repeater nets, and every flow change
since run ``wire_port_trial``: the power grid of run ``ir_margin``, the second round of the
global-route repair and the clock tree's step for far registers. No file was changed in the clone
during the run. ``make signoff`` then ran in a clean clone of commit c08600f on the same build
folder. That commit adds only tests, checks, documents and the pending list, so no flow stage ran
again (``make vt`` did nothing), and the sign-off ran with ``--record``.

Stages
------

===========================  =========  ===================================================================
Stage                        Ended      Result
===========================  =========  ===================================================================
Synthesis, floorplan         02:59      from 02:53
Placement and its repair     03:17      107,353 cells, 52.0% utilization, 15.4% SLVT, setup WNS -33.2 ps
                                        TNS -39.7 ps, hold -9.2 ps, no congested gcell
Clock tree and its repair    03:27      port-leaf step: 26 delay buffers, worst +37.3 ps at the estimate;
                                        before repair setup -96.2 ps, hold -55.9 ps; after it setup
                                        +0.2 ps, hold +9.8 ps
Global route and its repair  03:44      before repair setup -219.7 ps, hold -59.3 ps; round 1 -105.9 ps,
                                        round 2 -3.3 ps (TNS -6.9 ps), hold +10.0 ps
Detailed route, 12 threads   04:42      58.0 min, peak 44.1 GB; 46,694 violations after the first pass,
                                        0 at the end
Finishing                    04:49      120,593 cells, 16,171 um2, setup -62.46 ps at SS, hold -1.70 ps
                                        at FF (extracted), 0 route DRC
ECO repair                   05:02      port-leaf step on extracted wires: no leaf outside 44 ps, worst
                                        +40.6 ps; 1,008 buffers in 716 nets for slew, 535 hold buffers;
                                        327 new repeater nets over 12 loads split with 583 buffers;
                                        3,497 changed nets
ECO global and detailed      06:03      detailed route from guides, about 61 min on 12 threads, about
route                                   45.7 GB resident at its peak (ps), 47,358 violations after the
                                        first pass, 0 at the end
Threshold-voltage stage      06:09      before it setup -34.77 ps at SS, hold +5.62 ps at FF, 35 pins over
                                        the slew limit; 222 cells to SLVT for setup and 23 drivers for
                                        slew; after it setup +17.24 ps, 21 pins over
Final report                 06:14      122,740 cells, 16,487 um2, utilization 54.6%, SLVT 13.9%, setup
                                        +17.24 ps at SS, hold +2.75 ps at FF, 0 route DRC
===========================  =========  ===================================================================

The flow took 3 h 21 min from an empty build folder, against 3 h 44 min in run ``wire_port_trial``.

What the changes did
--------------------

The second round of the global-route repair took the global-route estimate from -105.9 to -3.3 ps,
and the finished, extracted database came out at -62.5 ps, against -160.5 ps in run
``wire_port_trial``. The ECO's repair and the threshold-voltage stage then closed setup with 17 ps to
spare.

The split of new repeater nets cut 327 nets. Slew misses after the threshold-voltage stage fell from
28 pins on one net to 21 pins, but they are not gone: a timing session on the final database with the
stage's SPEF read 19 pins over 320 ps at SS (worst 383.3 ps at
``u_ch1/u_write_buffer/u_beat0/load_slew33124/A``) and 15 at FF (worst 352.9 ps on a read-buffer
net), all in channel 1's write and read buffers.

The same session in the shift mode, with ``scan_en`` free, read the scan-enable paths at +34.4 ps of
hold at FF and over 7 ns of setup at SS.

Sign-off
--------

``make signoff`` (views, ``signoff run signoff/mtp.toml --record -j 8`` and ``make -k checks``) ran
from 06:18 to 07:48 (90 min); the sign-off took about 83 minutes of it, the routing check the longest at 4,636 s::

   SIGNOFF FAIL mtp (not signed off): 25 passed; failed: goals; open: electrical; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 54839 (at most 54650)
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 19 pins over; worst u_ch1/u_write_buffer/u_beat0/load_slew33124/A 0.3833 ns
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           3 of 3 items passed

LVS, DRC, routing, grid, power, crossings, gatesim, equiv, rtl, mutants, coverage and the bench
passed. ``lock`` is not applicable in a clone outside the project's home, and ``record`` wrote its 18
figures to runs/signoff.csv, committed with this record.

The die grew because the outline is sized from the synthesized cell area at 52% utilization, and the
register repair took synthesis from 108,036 to 108,490 cells: core 264.384 x 203.580 um, die
266.544 x 205.740 um (54,839 um2). The row is on the pending list, so a rerun of the goals check with
it (``--only design,bench,size,placement,goals``) ended OPEN.

=============================  ======================  ======================
Figure                         wire_port_trial         signoff_closure
=============================  ======================  ======================
setup slack at SS              +13.1 ps                +17.2 ps
hold slack at FF               +7.2 ps                 +5.6 ps
shift mode, scan_en            held at 1, untimed      free; setup +7,669 ps, hold +31.0 ps (all shift paths)
port skew at SS / TT / FF      29.8 / 30.8 / 32.0 ps   33.8 / 36.4 / 38.1 ps
clock slew at TT               107.8 ps (1 pin)        30.6 ps
slew pins at SS / TT / FF      28 / 28 / 28            19 / 13 / 15
drop VDD / VDD_CH1 / VSS       1.370 / 2.373 / 2.406%  1.186 / 1.743 / 2.141%
cells, standard-cell area      120,344, 16,228 um2     122,740, 16,487 um2
die area                       54,628 um2              54,839 um2
coverage, lines / branches     99.8 / 99.6%            100 / 99.8%
=============================  ======================  ======================

Project checks
--------------

``make -k checks`` on the final database: xreset, handshake-check, scan-sim, clamp-check and xprop
passed. vt-report failed on utilization, 55.1% against 52 +- 3% (SLVT share 13.9%, pass). The
clock-tree check failed on PD_CH1's registers, up to +91.3 ps from their mean at SS (skew 127.2 ps);
PD_TOP, ``hclk`` and the macros passed. Both are on the pending list with their figures.

What is left
------------

The slew misses are on a few channel 1 nets whose wires are too long for their drivers after the
split. The die area and the utilization pull against each other: the core can be held at its former
size only if the ECO's added area (1,008 slew, 535 hold and 583 split buffers here) comes down. No
step balances the PD_CH1 registers among themselves after the route.
