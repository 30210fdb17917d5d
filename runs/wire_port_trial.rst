Run wire_port_trial: the calibrated wire model and the port-leaf step through the flow
========================================================================================

``make grt`` and then ``make signoff`` ran in a clone of commit fedaac8 with an empty build folder
(/var/cache/mtp/t12build). The commit brings the calibrated wire model (run ``wire_model``), slew
margins of 35% for the placement and global-route repairs, and the port-leaf step after the clock
tree and in the ECO (run ``port_skew_probe``). The power grid is that of run ``eco_slew40``: the
grid of run ``ir_margin`` came later. No file was changed in the clone during the run.

Stages
------

===========================  =========  ===================================================================
Stage                        Ended      Result
===========================  =========  ===================================================================
Synthesis, floorplan         13:07      from 12:48, as before
Placement and its repair     13:26      547 buffers in 268 nets for 282 slew misses at the 35% margin;
                                        107,006 cells, 16.3% SLVT, setup WNS -7.9 ps TNS -47.5 ps
Clock tree and its repair    13:38      port-leaf step: 42 leaves outside the window, 40 delay buffers and 3
                                        leaves fed from one level up in 3 rounds, worst +38.2 ps at the
                                        estimate; before repair setup -57.5 ps, hold -50.7 ps; after it
                                        setup 0.0 ps, hold +9.8 ps
Global route and its repair  13:52      before repair setup -174.3 ps, hold -30.3 ps; 502 buffers in 349
                                        nets for 379 slew misses, 789 hold buffers; the repair's own
                                        figure ended at -1.9 ps, and the global routes then gave setup
                                        -114.3 ps (TNS -2.0 ns), hold +4.6 ps
Detailed route, 12 threads   14:55      57.6 min, peak 44.1 GB; 45,663 and 8,348 violations after the
                                        first passes, 0 at the end
Finishing                    15:02      118,879 cells, 15,995 um2, utilization 53.9%, setup -160.53 ps at
                                        SS, hold -6.94 ps at FF (extracted), 0 route DRC
ECO repair                   15:10      port-leaf step on extracted wires: no leaf outside 44 ps, worst
                                        +32.4 ps; 1,053 buffers in 762 nets for 801 slew misses at 40%,
                                        63 hold buffers, 2,810 changed nets
ECO global and detailed     16:19      detailed route from guides 60.7 min on 12 threads, peak 44.8 GB,
route                                   44,943 and 7,897 violations after the first passes, 0 at the end
Threshold-voltage stage      16:24      before it setup -18.68 ps at SS, hold +8.00 ps at FF, 28 pins over
                                        the slew limit; 188 cells to SLVT for setup and one driver for
                                        slew; after it setup +13.09 ps, hold +8.00 ps, 28 pins over
Final report                 16:32      120,344 cells, 16,228 um2, utilization 54.4%, SLVT 14.9%, setup
                                        +13.09 ps at SS, hold +6.43 ps at FF, 0 route DRC
===========================  =========  ===================================================================

Port skew
---------

The step after the tree held: on the extracted routed database the port registers lay within
32.4 ps of the mean at both corners, against -54.4 to +58.4 ps at SS in run ``eco_slew40``, so the
ECO's pass changed nothing.

Setup
-----

The extracted setup WNS before the ECO is -160.5 ps, against -64.3 ps in run ``eco_slew40``. Only 57
endpoints miss, in three groups of channel 1, all through the write buffer's control logic:

=====================================================  ===========  =========
Endpoints                                              Worst        Count
=====================================================  ===========  =========
``u_ch1/u_queue/entry_ready`` from ``u_ingress/fill1_slot``  -160.5 ps    16
``u_ch1/u_write_buffer/wfree_slot`` from ``u_ch1/u_read_buffer/slot_any``  -103.1 ps  6
``u_ch1/u_write_buffer/wfree_valid``                   -70.4 ps     1
others (``u_ch1/u_queue/pick_row``, ``u_decode/lk_tag``)   -18.1 ps     34
=====================================================  ===========  =========

On the worst path the capture clock is 44.7 ps earlier than the launch clock (380.4 against
425.1 ps), one long wire from the link side into channel 1 takes 210 ps behind a ``BUFx12f``, and an
``AND3x1`` driving ten loads takes 127 ps. The global-route estimate gave the same two groups at
-114.3 and -106.0 ps. The calibrated estimate found them before the detailed route, where the kit's
values had put the worst path near -50 ps, but the repair at global route could not mend them in one
round: it estimates the nets that it changes from placement, which gives about 0.6 of the routed
wire delay (run ``wire_model``), so it took its own figure to -1.9 ps while the global routes showed
-114.3 ps. The global-route repair now runs a second round from the global routes of the nets that
the first one changed (commit after fedaac8, not in this run).

The ECO's repair on the extracted wires brought the three groups from -160.5 to -18.7 ps, and the
threshold-voltage stage to +13.1 ps, so setup closed without a second round at global route.

Slew
----

All 28 slew misses after the threshold-voltage stage are loads of one net again, in another unit:
``u_ch1/u_read_buffer/net29728``, 28 loads over a box of 53.4 x 8.4 um behind a ``BUFx16f`` repeater
(``wire29729``) that the ECO's repair put in. A timing session on the final database with the
stage's SPEF read 327.8 to 348 ps at SS and 342.4 to 376.1 ps at FF, against 320 ps. The repair
estimates such a net from placement, and its slew margin of 40% did not cover this one. A bound on
the length or fanout of the nets that the ECO's repair leaves behind a repeater is the next step.

Sign-off
--------

``make signoff-full`` (``signoff run signoff/mtp.toml -j 8``, pending list of commit fedaac8) ended
at 17:58 after 81 minutes, the routing check the longest at 4,854 s::

   SIGNOFF FAIL mtp (not signed off): 25 passed; failed: ir, clocks; open: electrical; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults

   FAIL  ir           2 of 3 items passed
         fail drop/VSS: 2.4063 % (at most 2.4), 16.8 mV at u_ch0/u_write_buffer/u_byte_en/u_macro
   FAIL  clocks       21 of 25 items passed
         fail slew/func/TT: 107.82 ps (at most 60), u_ch1_port/entry0_data_q[198]$_DFFE_PP_/CLK; 1 of 17077 pins over
         fail pending/port_skew/*: nothing fails under the pending row mtp:clocks:port_skew/*: remove the row
   OPEN  electrical   10 of 19 items passed
         fail slew/func/FF: 28 pins over; worst u_ch1/u_read_buffer/_16952_/C 0.3761 ns (at most 0.32)
   PASS  slack        66 of 66 items passed
   PASS  goals        3 of 3 items passed

The goals check judged ``bench_command_latency_cycles`` with the figure 6 (at most 7) and
``die_area_um2`` with 54,628 (at most 54,650). LVS, DRC, routing, grid, power, gatesim, equiv,
rtl, mutants, crossings and record passed.

=============================  ======================  ======================
Figure                         eco_slew40              wire_port_trial
=============================  ======================  ======================
setup slack at SS              +10.2 ps                +13.1 ps
hold slack (FF, SS)            +3.8 ps, +1.9 ps        +7.2 ps, +22.2 ps
port skew at SS / TT / FF      58.4 / 38.8 / 31.8 ps   29.8 / 30.8 / 32.0 ps
clock slew at TT               40.2 ps                 107.8 ps (1 pin)
slew pins at SS / TT / FF      18 / 20 / 26            28 / 28 / 28
drop VDD / VDD_CH1 / VSS       1.445 / 2.361 / 2.399%  1.370 / 2.373 / 2.406%
cells, standard-cell area      119,640, 16,111 um2     120,344, 16,228 um2
power on the peak workload     106.26 mW               106.48 mW
flow from empty to the GDS     (from finishing only)   3 h 44 min
=============================  ======================  ======================

The clock slew miss is a register of the always-on strip that the tree builder hung on a leaf buffer
115 um west of it, across the region, with only a dummy load beside the buffer; the strip branch
step takes only leaves whose loads all lie in the strip. The clock tree step now moves any register
further than 40 um from its leaf buffer to the nearest leaf of its branch; on this run's tree
database that moved this register to a strip leaf 3.5 um away and one channel 0 register 52.8 um
from its leaf, and removed the leaf buffer left without a register. The VSS miss is the grid of run
``eco_slew40``; the grid of run ``ir_margin`` is in the flow since. Neither has been through the
flow yet, nor has the second round of the global-route repair.
