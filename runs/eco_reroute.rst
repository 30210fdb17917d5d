ECO routing: allocator try and the route from scratch
=====================================================

Allocator try (``eco_jemalloc``)
--------------------------------

The ECO's routing session of run ``eco_clean_third`` (database ``7_eco_placed.odb`` of the clean
run, 2,964 nets without wires, six threads) was started again with openroad on the jemalloc
allocator (Debian's libjemalloc2, preloaded, pages handed back after two seconds). Had the C
library's allocator held freed pages, the resident size would have stayed low. It did not::

   pin access               5 min 57 s   3.0 GB
   first pass, 10%          2 min 24 s  21.7 GB
   first pass, about 15%    4 min       33.2 GB   (stopped by hand)

The C library's run had 41.7 GB at 20% after 5 min 45 s. The growth is memory the router holds, and
the allocator was dropped.

Route from scratch
------------------

The route stage's detailed routing, started from guides with no wires, peaked at 43.4 GB on eight
threads and finished. The ECO therefore removes every signal wire of the repaired database and runs
the route stage's two steps again, each in a session of its own: ``flow/eco_route.tcl`` (pin access,
global route, antenna repair) and ``flow/eco_detail.tcl`` (detailed route with the route stage's
arguments, antenna loop, fill). The new wires differ from the ones that the repair was timed with,
so setup is now repaired with a 20 ps margin (``MTP_ECO_SETUP_MARGIN``), twice the 10.2 ps between
the route stage's global-route estimate and its extracted result.

Run ``eco_reroute`` (``make signoff`` in the clean clone, commit a9d745f)
-------------------------------------------------------------------------

The clone's stages through routing were those of run ``signoff_clean``. The finishing stage ran
again first, because ``flow/finish.mk``, one of its inputs, now holds the ECO's setup margin; its
result was the same (115,489 cells, setup -134.91 ps at SS, hold -34.72 ps at FF in the final
report). Then the ECO, from the log of each session::

   7_eco        [INFO FLW-1001] Before the ECO: setup WNS -134.91 ps at SS, hold WNS -34.89 ps at FF
                [INFO RSZ-0038] Inserted 195 buffers in 145 nets.            (slew)
                    final | ... |  20.064 | ... | u_decode/lk_cla\[21\]$_SDFFE_PN0P_/D
                [INFO RSZ-0040] Inserted 9 buffers.
                [INFO RSZ-0051] Resized 61 instances: 7 up, 0 up match, 0 down, 54 VT
                [INFO RSZ-0032] Inserted 1278 hold buffers.                   (hold +10.009 ps)
                [INFO FLW-1002] The repair changed the cells of 3030 nets.
   7_eco_route  [INFO FLW-1008] Removed the wires of 117066 nets.
                Total  6420379  1793396  27.93%  0 / 0 / 0                    (no overflow)
   7_eco_detail [INFO DRT-0199]   Number of violations = 0.
                [INFO DRT-0267] cpu time = 10:19:51, elapsed time = 01:23:10, memory = 37198.23 (MB), peak = 42917.59 (MB)
   6_report     [INFO FLW-0955] Final: 116983 cells, 15780 um2 of standard cells, 0 routing violations, slack slow -246.84 -16.03 fast 222.37 -42.74

The route from scratch fits the machine (42.9 GB, 0 violations), but it undid the repair. Setup went
from +20.1 ps estimated to -246.8 ps extracted, and hold at FF from +10.0 to -42.7 ps, worse than the
database before the ECO (-134.9 and -34.7 ps). Total negative setup slack halved (-12,084 to
-6,164 ps, both at SS from ``report_tns``), since the slew repair of the scan enables in channel 1
(1.1 ns before) held.

The worst path, read on both databases with their own extracted parasitics (slow corner):

=======================================================  ================  ================
``u_response`` ``g_skid[1].ready_q`` to                  Before the ECO    After the ECO
``u_ch1/u_read_buffer/drs_data[95]``
=======================================================  ================  ================
wire of ``_07543_`` (AOI211x1 at 204, 73 um to a BUFx2    11.1 fF           27.8 fF
at 160, 97 um, the same cells and places)
slew at the AOI211x1 output                               272 ps            670 ps
clock arrival at the capturing flop                       416.0 ps          396.4 ps
slack                                                     +141.1 ps         -246.8 ps
=======================================================  ================  ================

One unchanged net took two and a half times its wire in the new route, and the channel 1 tree, routed
again, reached the capturing flop 20 ps earlier. Neither was seen by the repair, which timed the old
wires. The new top slew pins are in the channel 1 read buffer (up to 739 ps against 320 ps), on nets
that the repair did not touch.

Conclusion: an ECO must keep the routes of the nets that it does not change, the clock nets above
all, and the detailed router cannot do that here within the machine's memory (``eco_clean_*``,
``eco_jemalloc``). The repair has to move before detailed routing: into the route stage, after the
global route, on its parasitics (they were within 10.2 ps of the extracted ones in run
``signoff_clean``), with the domain-aware legalization that the stock repair lacks. An ECO after
that is left with small changes; keeping only the clock nets' wires in it is the next try for its
memory.

Sign-off of run ``eco_reroute`` (``signoff_eco_reroute``)
---------------------------------------------------------

``make signoff`` went on with the views and the full ``signoff`` run (5,347 s on eight cores; the
routing check's tiles and the three timing audits took the longest), then the project's checks,
which all passed (doc/checks.rst). The verdict, from its log::

   PASS  routing      6 of 6 items passed, 5347 s
   PASS  drc          3 of 3 items passed, 1479 s
   PASS  lvs          7 of 7 items passed, 887 s
   FAIL  slack        55 of 67 items passed, 1739 s
           fail pending/removal/shift/*: nothing fails under the pending row mtp:slack:removal/shift/*: remove the row
           fail setup/func/SS: -0.24684 ns (at least 0), ... 158 of 36547 endpoints miss, by 6.164 ns in all
           fail hold/func/FF: -0.045154 ns (at least 0), ... 191 of 36541 endpoints miss, by 3.695 ns in all
   OPEN  electrical   10 of 19 items passed       slew/func/SS: 380 pins over, worst 0.7388 ns
   OPEN  clocks       15 of 24 items passed       port_skew/func/SS/clk: 0.12484 ns; slew/func/TT: 119.36 ps
   OPEN  ir           0 of 3 items passed         VDD 3.1453 %, VDD_CH1 2.9126 %, VSS 3.0396 %
   OPEN  rtl          4 of 6 items passed         5169 of 16901 registers, 42 of 2408 macro inputs
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL mtp (not signed off): 22 passed; failed: slack; open: rtl, ir, clocks, electrical, record

The one failure is the pending row of the ``shift`` removal miss, which the ECO's delay stages in
front of the reset synchronizers closed; the row is removed and the other rows carry this run's
figures. Power on the peak workload: 106.2 mW (19.9 mW of it in the clock tree, 48.1 mW in the
macros).

With the removal row gone and the other rows renewed, ``signoff run --only slack`` on the same
database (run ``signoff_eco_reroute_slack``, four cores, 1,246 s) gave::

   OPEN  slack        55 of 66 items passed, 1246 s
