Run port_skew_probe: port registers' clock arrival from the tree to sign-off
=============================================================================

Sign-off holds the clock arrival at every port register within 5% of the period (55.55 ps) of the
mean arrival over all registers on ``clk``. Run ``eco_slew40`` failed it at SS by 2 registers of the
channel 1 read buffer, 58.4 ps late, and 57 registers of channel 0's read-return port stood between
-54.4 and -50.5 ps, inside the rule but with less than the 5 ps margin that the closure asks for.

Method
------

Timing sessions on the databases of run ``eco_slew40`` (build of commit 8b9a175) measured the
arrival at every register clock pin on ``clk`` at the slow and fast corners, as sign-off's own
helper (``/opt/signoff/sdc.tcl``, midway between early and late) gives it: on the tree's database
with the placement estimate and the M5 clock wire model, on the global-route database with the same,
and on the final database with its extracted SPEF. The port registers were found as sign-off finds
them, with test_mode and scan_en held low: the data endpoints of timed paths from input ports, and
the startpoints in the fan-in of outputs with an output delay. The search gave 3,419 clock pins, the
same set as sign-off's audit of that database. On the final database the session gave sign-off's
figures exactly: mean 389.3 ps, port registers from -54.4 to +58.4 ps at SS.

Results
-------

=========================================  ==================  ==================
Figure                                     Tree (estimate)     Final (extracted)
=========================================  ==================  ==================
mean arrival at SS, all 16,997 registers   423.9 ps            389.3 ps
port registers at SS, from the mean        -49.4 to +48.7 ps   -54.4 to +58.4 ps
port registers at FF, from the mean        -27.4 to +38.0 ps   -30.2 to +31.8 ps
port registers beyond 50.5 ps at SS        0                   65
=========================================  ==================  ==================

The global-route database gave the tree's figures to the picosecond, since no clock net changes in
between. From the tree's estimate to the extracted final database, a port register's distance from
the mean changed by -24.0 to +11.9 ps at SS (1st percentile -23.5, median -3.5, 99th percentile
+11.2) and by -17.2 to +10.2 ps at FF, with a slope of 0.99 at SS. The change follows the place:
the leaves in the always-on strip east of the region came out about 23 ps earlier than estimated,
and ten leaves of channel 1 along the region's west edge (no port registers) about 44 ps later.
Every port register kept its leaf net.

The early registers all sit on leaves near the root, so no nearby leaf of the same gate lies later;
moving registers between existing leaves could mend 7 of the 77 beyond 45 ps.

Fix
---

``mtp::balance_port_leaves`` (flow/clocks.tcl) runs after the tree, before timing repair. A leaf net
holding a port register outside the window gets a BUFx4 in front of its leaf buffer when early, or
has its leaf buffer fed from one level up when late, and the tree is estimated again, for up to
four rounds. The window is 50.5 ps less the measured change: 26 ps on the early side and 39 ps on
the late side. The ECO runs it once more on the extracted routed database with a window of 44 ps,
and routes the nets that it changes.

Trials of the step on copies of the same databases:

====================================  ===============================  ==================================
Trial                                 Changes                          Port registers after
====================================  ===============================  ==================================
tree database, window 26/39 ps        51 delay buffers, 3 leaves fed   -26.0 to +37.7 ps at SS (estimate)
                                      from one level up
routed database with SPEF, 44/44 ps   16 delay buffers, 3 leaves       within 44 ps; the changed nets
                                      fed from one level up            carry no wire until routed
====================================  ===============================  ==================================

On the tree's database the step left setup WNS at +0.4 ps and hold WNS at -14.8 ps at the estimate,
before the repair that follows it in the stage. Not yet run: the step inside the flow, and sign-off
of a database that it made.
