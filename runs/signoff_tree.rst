Run: the strip branch and the macro clock buffers through routing
==================================================================

Run ``signoff_tree`` is ``make signoff`` at commit 86d9b73 in the clone and build folder of run
``signoff_packed_eco``. The clone moved to 72bcbd7 (the ECO's slew margin) during the clock tree
stage and to 7714beb (bench and documents only) during the route stage. Synthesis, floorplan and placement were up to
date by content, and the clock tree stage ran again, since its inputs now hold the strip's own branch
(runs/cts_strip_feed.rst) and a buffer for each macro clock pin. The run went through the route and
finishing stages and was then stopped at the start of the ECO, whose detailed route takes about three
hours, so that the clock checks could run on the finished database instead. The ECO, the views and the full sign-off are still to run on this build.

Macro clock buffers
-------------------

On the routed database of run ``signoff_packed`` the clock slew miss (102.9 ps at TT against 60 ps)
sat on two leaf nets, read with that run's TT parasitics::

   u_ch1/u_write_buffer/wfree_slot[4]/CLK   102.9 ps   clknet_leaf_35_ch1_clk     6 registers 93 to 103 ps
   u_ch0/u_read_buffer/line_fifo[127]/CLK    68.9 ps   clknet_leaf_1348_clk_regs  9 registers 68 to 69 ps

The flow's tree log shows why::

   [INFO FLW-0945] u_ch0/u_write_buffer/u_byte_en/u_macro/wclk on clknet_leaf_1348_clk_regs, 4.7 um from its driver
   [INFO FLW-0945] u_ch0/u_write_buffer/u_byte_en/u_macro/rclk on clknet_leaf_1348_clk_regs, 4.6 um from its driver
   [INFO FLW-0945] u_ch1/u_write_buffer/u_byte_en/u_macro/wclk on clknet_leaf_35_ch1_clk, 22.3 um from its driver
   [INFO FLW-0945] u_ch1/u_write_buffer/u_byte_en/u_macro/rclk on clknet_leaf_35_ch1_clk, 22.2 um from its driver

Each byte-enable regfile hangs both of its clock pins, 25 fF each in its Liberty view, on one leaf
BUFx8, beside the leaf's registers. Each macro clock pin now gets a BUFx12 of its own just outside the
macro's halo, fed from the input net of the nearest leaf buffer (``mtp::macro_clock_buffer`` in
``flow/clocks.tcl``). On this run's finished database, read at TT with the flow's extracted
parasitics, no register clock pin is over 60 ps, and the ten macros' clock pins see 18 ps.

Stages
------

=============================  ==========  ===============================================================
Stage                          Time        Result
=============================  ==========  ===============================================================
Clock tree and its repair      18.7 min    12 macro clock buffers; strip branch of 109 leaf buffers in 5
                                           bands from ``clknet_2_3_0_clk_regs`` (-8.3 ps from the mean in
                                           the flow's M5 model); before repair setup -41.0 ps, hold
                                           -53.3 ps (-76.6 ps in run ``cts_strip_feed``); after it setup
                                           -0.2 ps, hold +7.9 ps with 6,641 hold buffers (7,029 and 8,028
                                           in runs ``cts_strip_feed`` and ``signoff_packed``)
Global route and its repair    28.5 min    before repair setup -120.7 ps, hold -28.2 ps; after it setup
                                           -49.8 ps (TNS -11.3 ns), hold -9.5 ps; 97 slew buffers, 929
                                           hold buffers; no overflow
Detailed route                 2 h 57 min  violations after each pass 45,763, 8,135, 6,126, 169, 5, 0;
                                           1.081 m of wire, 1,359,201 vias; peak 43.4 GB; 0 antenna
                                           violations
Finishing and GDS              23 min      117,733 cells, 15,814 um2 of standard cells, 53.6%
                                           utilization, 14.8% SLVT; flow slack at SS -64.25 ps setup, at
                                           FF -29.45 ps hold
=============================  ==========  ===============================================================

Netlist names
-------------

A sign-off run on the finished database (``--only clocks,ir``, run ``signoff_tree_clocks``) stopped
in its netlist step::

   ERROR ir           0 of 1 items passed, 600 s
           error run: yosys exited with 1: .../layout/final.v:136670: ERROR: Cannot add cell
           `\mtp_macro_clock_u_ch0_u_read_buffer_u_beat0_u_macro_clk' because a signal with the same
           name was already created

The tree step names the nets of the strip branch and of the macro clock buffers after their buffers,
and Verilog keeps instances and wires in one name space. The ECO now renames each such net before
anything else (``flow/eco.tcl``, 18 nets on this database), so that the database that sign-off reads
writes a legal netlist. The tree step itself is unchanged, because a change there would send this
build back to the clock tree. A trial of the ECO's first step on the finished database
(``7_eco_trial``) logged::

   [INFO FLW-1019] Renamed 18 nets that shared an instance's name.
   [INFO FLW-1001] Before the ECO: setup WNS -64.25 ps at SS, hold WNS -7.66 ps at FF
   [INFO RSZ-0034] Found 156 slew violations.
   [INFO RSZ-0038] Inserted 172 buffers in 146 nets.
       final |       0 |      11 |        3 |      0 |     1 |    +0.0% |   20.785 | ... | u_ch0/u_queue/entry_hit\[4\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 472 hold buffers.
   [INFO FLW-1002] The repair changed the cells of 1310 nets; their wires are removed.

The slew repair, now with its 20% margin (``MTP_ECO_SLEW_MARGIN``), found 156 nets against 36 in run
``signoff_packed_eco``. The trial stopped there, and its database is not used.

Clock checks on the finished database
-------------------------------------

``signoff run signoff/mtp.toml --only clocks,ir --out build/signoff_tree_clocks -j 8`` on the
finished database, with the pending list of commit b67b4c0, took 45 minutes for clocks::

   FAIL  clocks       22 of 25 items passed, 2687 s
           fail pending/slew/*: nothing fails under the pending row mtp:clocks:slew/*: remove the row
           fail port_skew/func/SS/clk: 0.069875 ns (at most 0.05555), u_ch1_port/rd_data[170]$_DFF_P_/CLK at 0.3164, mean 0.3862; 925 of 3344 port registers over [open: ...]
           fail port_skew/ch1off/SS/clk: 0.069875 ns (at most 0.05555), ... 919 of 3336 port registers over [open: ...]

==========================  =====================================  =====================================
Figure                      Run ``signoff_packed_eco`` (after      This run, finished database (before
                            the ECO)                               the ECO)
==========================  =====================================  =====================================
Clock slew at TT            102.9 ps, 15 pins over 60 ps           39.6 ps, none over
Port skew at SS             89.8 ps late, 287 of 3344 over         69.9 ps early, 925 of 3344 over
Port skew at TT             89.4 ps, 258 over                      46.4 ps, none over
Port skew at FF             88.7 ps, 258 over                      33.8 ps, none over
Clock skew                  (not read)                             179.3 ps
==========================  =====================================  =====================================

The clock slew row is removed from signoff/pending, and the port skew row carries this run's figure.
The ECO changes no clock buffer, but it routes every net again from its guide, the clock nets too, so
the figures after it will differ a little.

Port registers
--------------

The strip's branch was chosen on the flow's M5 estimate of the tree, in which the strip's mean
arrival came 8.3 ps before the mean of all registers. On the finished database, read at both corners
with the flow's extracted parasitics, the strip is early by much more. The split below was computed
with an analysis script outside the repository that takes the registers on timing paths from the
input and to the output ports in ``func`` (case analysis on ``test_mode`` and ``scan_en``). It finds
2,033 port registers, where sign-off counts 3,344, and it gave the same worst register and figure
as sign-off on the database of run ``signoff_packed_eco`` (+89.8 ps at ``u_ch1_port/rd_data[40]``)::

   slow strip: all 935 registers -69.9..-57.3 mean -62.9; port 269 registers -69.9..-57.8 mean -65.0
   slow rest: all 16062 registers -55.2..+109.4 mean +3.7; port 1764 registers -51.2..+60.0 mean -6.0
   fast strip: all 935 registers -33.8..-26.2 mean -29.8; port 269 registers -33.8..-26.7 mean -31.0
   fast rest: all 16062 registers -30.7..+63.1 mean +1.7; port 1764 registers -28.1..+31.1 mean +2.9

The strip, late by up to 106 ps before, is now early by up to 70 ps at SS, and within the 55.6 ps
limit at FF. A likely reading, not measured stage by stage: the branch has fewer buffer stages than
the rest of the tree, and a stage is slower at SS than at FF, so the gap grows at the slow corner;
the flow's M5 estimate of the branch's long wire across the region may be off as well. The branch's
start or its depth has to be chosen on routed figures at both corners, and that needs a new run from
the clock tree.

The layout picture of the finished database is doc/images/layout_tree_finished.png
(``flow/layout_image.tcl``, scaled to 760 pixels wide with ImageMagick).

The names matter here too. The flow's SPEF of the finished database holds both the net and the
buffer ``mtp_strip_clock_root`` in its name map, and the timer then annotated the branch's nets with
their pin loads only (4.3 fF on the root's output, against 22.2 fF in the SPEF). With the 18 nets
renamed in the session and in a copy of the SPEF, the same analysis gave::

   slow strip: all 935 registers -35.8..-21.8 mean -28.0; port 269 registers -33.4..-21.8 mean -27.8
   slow rest: all 16062 registers -57.2..+107.4 mean +1.6; port 1764 registers -53.2..+58.0 mean -8.1
   fast strip: all 935 registers -16.4..-3.1 mean -8.5; port 269 registers -16.3..-3.1 mean -7.0
   PORTSKEW slow: ... 2033 port registers, 1 over 55.6 ps, worst +58.0 ps at u_ch1/u_read_buffer/slot_tid[143]

So sign-off's 69.9 ps on this database is most likely an artefact of the same name clash, and the
ECO's renaming should bring the strip within the limit. This is the analysis script's reading, not a
sign-off figure; the next full sign-off decides it.

Not run
-------

The ECO, the views, the full sign-off and the project's checks did not run on this build. The
sign-off run ``signoff_tree_clocks`` measured only the clock checks on the finished database, before
the ECO.
