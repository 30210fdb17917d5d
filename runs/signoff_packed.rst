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
=============================  ==========  ===============================================================

Every figure through global routing equals run ``full_packed``'s: the flow repeats at its fixed
thread counts.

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
