Run: ``make signoff`` of the packed RTL from an empty build folder
=================================================================

Run ``signoff_packed``: ``make signoff`` in a fresh clone of commit 2e81e56, on a new machine with an
empty build folder: synthesis of the packed register arrays (commit bd9ebcf), the supply grid of
runs/ir_grid_trial.rst, the legalization limit of runs/place_packed_dpl.rst, the repair on global
routes (commit 142fc24) and the ECO that keeps the route stage's guides. The flow inputs of that
commit are those of every later commit that only adds records. Flow stages ran at the fixed thread
counts (four through placement, eight after). A CI run of commit d06ce12 (``.ci/run``, lower
priority) ran beside synthesis and placement; nothing ran beside the detailed routes.

Stages
------

Times are from the logs' dates.

=============================  ==========  ===============================================================
Stage                          Time        Result
=============================  ==========  ===============================================================
Synthesis and scan swap        7 min       the same netlist as run ``place_packed_dpl``
Floorplan                      3 min       core 264.06 x 203.04 um at 52%, die 266.22 x 205.20 um;
                                           region PD_CH1 of 25,859 instances at 51%; 11 um strip
Placement and its repair       46 min      106,150 cells, 16.3% SLVT, setup WNS -0.3 ps
Clock tree and its repair      13 min      before repair setup -41.0 ps, hold -106.5 ps; after it
                                           setup +0.1 ps, hold +7.9 ps
Global route and its repair    27 min      before repair setup -141.2 ps, hold -47.3 ps; after it
                                           setup -66.8 ps (TNS -12.5 ns), hold +4.5 ps; no overflow
Detailed route                 2 h 54 min  violations after each pass 45,511, 8,031, 5,794, 187, 8, 0;
                                           0 antenna violations; 42.8 GB at peak (2 h 40 min routing)
Finishing (fill, final report  13 min      119,521 cells, 15,944 um2 of standard cells and 12,917 um2
and GDS)                                   of macros, utilization 53.8%, 14.6% SLVT; setup WNS
                                           -70.27 ps at SS, +246.73 ps at FF; hold +18.85 ps at SS,
                                           -10.57 ps at FF (flow's final report, extracted); flow's
                                           drop 2.19% ``VDD``, 2.28% ``VDD_CH1``
=============================  ==========  ===============================================================

Every figure through global routing equals run ``full_packed``'s: the flow repeats at its fixed
thread counts. Detailed routing took 2 h 54 min here, against 1 h 36 min for the RTL of run
``signoff_clean``; its first two passes took an hour and 47 minutes. The finished database's setup
miss at SS, -70.3 ps, lies within 3.5 ps of the global route's estimate after repair (-66.8 ps); the
finished database of run ``signoff_clean`` had -134.9 ps.

The ECO was stopped
-------------------

``make signoff`` goes on from the finished database to the ECO (about two hours with its detailed
route from guides), then the views, the full sign-off (about 90 minutes) and the project's checks.
With detailed routing 78 minutes longer than planned, that sequence would not have ended inside the
session. ``make signoff`` was therefore stopped by hand at the start of the ECO's first session, and
its remaining steps were run by hand on the finished database, in the same clone and build folder:
``make signoff-full`` (its feed points made again from the floorplan, then ``signoff run
signoff/mtp.toml -j 8``), and beside it ``make views`` and then ``make -k checks``. These are the
targets that ``make signoff`` runs when its ECO fails. The ECO of this flow (repair on extracted
parasitics, global route of the changed nets only, detailed route from the route stage's guides) has
not run.

Clock arrival at the strip
--------------------------

A script outside the flow read the clock tree's database (``4_cts.odb``, placement parasitics, slow
corner) with the arrival measure of sign-off's SDC helper: 16,997 registers on ``clk`` arrive at
471.0 ps on average. The strip's port register ``u_ch1_port/rd_poison`` arrives 91.7 ps after that
mean. Its clock path has one stage more than the others'::

   clkbuf_6_63_0_clk_regs/Y   (BUFx12)   35.0 ps
   clkbuf_7_126__f_clk_regs/Y (BUFx8)    52.0 ps   fanout 1, 17.3 fF
   wire20462/Y                (BUFx16f)  66.5 ps   fanout 12, a long-wire buffer of the tree's repair
   clkbuf_leaf_1021_clk_regs/Y (BUFx8)   53.6 ps

against 37 to 45 ps a stage on the path to an ingress register. The branch to the strip crosses the
region, whose rows take no always-on buffer, so its last level drives a long wire, which the
repair after the tree split with a buffer. A branch that reaches the strip with the others' number
of stages (its own buffer chain across the region, placed at the region's edges) is the next change
to the tree; it has not been tried.
