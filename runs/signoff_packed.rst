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

Sign-off
--------

``signoff run signoff/mtp.toml -j 8`` on the finished database, from ``make signoff-full``, started
at 14:22. The pending list it read had the three drop rows taken out, on the figures of
runs/ir_grid_trial.rst. Results from its log::

   PASS  size, placement, structure, design, bench, equiv, crossings, coverage
   PASS  lvs          7 of 7 items passed, 780 s
   PASS  grid         9 of 9 items passed, 1187 s
   PASS  power        4 of 4 items passed, 1388 s
   OPEN  electrical   10 of 19 items passed, 1825 s
         slew/func/SS: 166 pins over; worst u_ch1/u_read_buffer/_16669_/B 0.5178 ns (at most 0.32)
         slew/func/TT: 114 pins over; slew/func/FF: 142 pins over (worst u_tracker/_22731_/A 0.442 ns)
   FAIL  slack        58 of 66 items passed, 1833 s
         removal/shift/SS: -0.042806 ns, rst_n to u_rst_core/u_stage2/RESETN; 4 of 4 endpoints miss
         setup/func/SS: -0.070275 ns, u_decode/lk_cla[10] to u_decode/lk_cla[4]; 336 of 36547 miss, 9.567 ns in all
         hold/func/FF: -0.010752 ns, u_ch1/u_command_output/out_data[182] to u_ch1_port/entry0_data_q[182]; 41 miss
         hold/ch1off/FF: -0.001406 ns; 5 miss
   PASS  corners      14 of 14 items passed, 1834 s
   PASS  ir           3 of 3 items passed, 1975 s     (VDD 1.37%, VDD_CH1 2.36%, VSS 2.40%, from its logs)
   PASS  gatesim      24 of 24 items passed, 1979 s
   PASS  drc          3 of 3 items passed, 2827 s
   FAIL  rtl          6 of 8 items passed, 2908 s
         pending/registers: nothing fails under the pending row mtp:rtl:registers: remove the row
         pending/macros: nothing fails under the pending row mtp:rtl:macros: remove the row
   PASS  mutants      2 of 2 items passed, 2961 s
   PASS  exceptions   3 of 3 items passed, 4258 s
   OPEN  clocks       15 of 24 items passed, 4259 s
         port_skew/func/SS/clk: 0.089101 ns (at most 0.05555), u_ch1_port/entry1_data_q[250]/CLK at 0.4753,
           mean 0.3862; 291 of 3344 port registers over (258 at TT and FF)
         slew/func/TT: 102.81 ps (at most 60), u_ch1/u_write_buffer/wfree_slot[4]/CLK; 15 of 17077 pins over
   PASS  constrained  26 of 26 items passed, 4260 s
   PASS  sdc          33 of 33 items passed, 4268 s
   PASS  routing      6 of 6 items passed, 4862 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mtp (not signed off): 23 passed; failed: rtl, slack; open: clocks, electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 81 minutes (14:22 to 15:44). Its figures line gives 106.25 mW on the peak workload,
1.084 m of wire, a die of 54,628 um2 and 15,944 um2 of cells.

Of the two failures, rtl's comes from the pending list alone (two rows that match no miss), and
slack's from a miss with no row. Hold misses only at FF, and setup only at SS. The
``shift`` removal miss at the reset synchronizers is back, since the ECO that put delay buffers in
front of them did not run; it had no pending row, and that failed the slack check. With a row for it,
``signoff run --only slack --out build/signoff_slack -j 4`` on the same database (run
``signoff_packed_slack``, 1,088 s) gave ``OPEN slack 58 of 66 items passed``.

The rtl check, first run on a layout of the packed register arrays, passes every item of its own:
the pairing fault of the unpacked arrays is gone. With its two pending rows removed, ``signoff run
--only rtl --out build/signoff_rtl -j 2`` on the same database (run ``signoff_packed_rtl``, 280 s)
gave ``PASS rtl 6 of 6 items passed``.

The port-skew miss fell from 124.8 ps (run ``eco_reroute``) to 89.1 ps, still at the strip's port
registers, as the tree's database showed; the clock-slew miss moved from the strip into channel 1's
write buffer.

Both drop maxima lie at the byte-enable regfiles: ``VSS`` 16.8 mV at channel 0's (115.4, 29.3 um)
and ``VDD_CH1`` 16.5 mV at channel 1's (178.4, 57.9 um), from the check's voltage tables. ``VSS``
passes with 0.003 points to spare, closer than the trial's 1.31% had shown.

The ECO's first two sessions (run ``eco_trial_packed``)
-------------------------------------------------------

After the sign-off, the ECO's repair (``flow/eco.tcl``) and global route (``flow/eco_route.tcl``)
ran by hand on the finished database, in the same build folder, eight threads each, from their
logs::

   7_eco        [INFO FLW-1001] Before the ECO: setup WNS -70.27 ps at SS, hold WNS -10.75 ps at FF
                [INFO FLW-1007] Delayed net1028 by 6 buffers into 2 reset synchronizer pins.
                [INFO FLW-1007] Delayed net602 by 6 buffers into 2 reset synchronizer pins.
                [INFO RSZ-0038] Inserted 30 buffers in 36 nets.                (slew)
                    final | ... | 20.456 | ... | u_decode/fill0_slot\[0\]$_SDFFE_PN0P_/D
                [INFO RSZ-0040] Inserted 4 buffers.
                [INFO RSZ-0051] Resized 13 instances: 5 up, 0 up match, 0 down, 8 VT
                [INFO RSZ-0032] Inserted 48 hold buffers.                       (hold +10.006 ps)
                [INFO FLW-1002] The repair changed the cells of 948 nets; their wires are removed.
   7_eco_route  Total  4500789  14399  0.32%  0 / 0 / 0                         (no overflow)
                [INFO FLW-1008] Removed the wires of 120645 nets; 0 nets with two or more pins have no guide.

The repair took 11 minutes and the global route of the changed nets 13. The repair reached its
20 ps setup margin and its 10 ps hold margin on the extracted wires, with 948 changed nets against
3,030 in run ``eco_reroute``, and the delay stages in front of the reset synchronizers are in. The
detailed route from guides (``flow/eco_detail.tcl``), about as long as the route stage's, did not
run, so these are estimates on wires that the detailed router will lay again.

Surviving mutants
-----------------

The mutants check passed its bars (26 of 30 in the draw over all logic, 19 of 20 in the control
draw; ``build/signoff/mtp/mutants/mutants.csv``), and five mutants survived. Each is read here
against the RTL; none has a test yet that kills it, and none has been proved equivalent:

=====  ========================================================  =========================================
No.    Mutant                                                    Reading of the RTL
=====  ========================================================  =========================================
3      bit 7 of the next ``u_tracker.ch1_entries`` stuck at 0    the 8-bit count of channel 1 entries
                                                                 never exceeds the 48 tracker entries, so
                                                                 bit 7 is set only by an underflow of the
                                                                 count
6      ``u_ch0.u_read_buffer.u_second_free`` leaf 23 stuck at 1  slot 23 always looks free to the second
                                                                 pick: it matters only with slots 0 to 22
                                                                 busy and 23 taken, and no bench run
                                                                 exposed it
16     ``u_response.u_local_pick.above[2]`` stuck at 1           tracker entry 2 counts as above the last
                                                                 grant: it changes the order of local
                                                                 data responses, and no bench run
                                                                 detected the new order
18     ``u_ch1_power.clk_en_q`` stuck at 1 at the clock gate     channel 1's clock runs while it is off:
                                                                 a power fault; the domain is isolated
                                                                 then, so the ports may not show it
97     ``u_ch1.u_read_buffer.u_first_free`` node 31 stuck at 1   the subtree of slots 60 to 63 always
                                                                 reports a free slot: it matters only with
                                                                 slots 0 to 59 busy in channel 1, more
                                                                 reads than the 48 tracker entries allow
                                                                 if each busy slot holds an entry
=====  ========================================================  =========================================

Mutants 3 and 97 look unreachable by this reading, which is not a proof. The tests that would kill
6 and 16 are a read-buffer fill past 23 slots in channel 0 with slot ownership checked, and a check
of the response unit's round-robin order. Mutant 18 needs a check of channel 1's gated clock while
the channel is off, which the bench, held to the ports so that it also runs on the netlists, cannot
make. None of these is written yet.

Sign-off again with the head's pending list (run ``signoff_packed_head``)
-------------------------------------------------------------------------

``signoff run signoff/mtp.toml --out build/signoff_head -j 6`` started at 15:53 on the same database
with the pending list of the head, beside the ECO trial. It had not ended at 17:08, when this record was
written, and the session's end stops it without a verdict. Checks ended by 17:08: size, placement, design, structure, grid,
crossings, equiv, coverage, lvs, bench, parasitics, corners, macros, gatesim, power, routing, ir and
drc passed; electrical and slack were OPEN (every miss on a pending row). rtl, mutants, clocks, sdc,
constrained, exceptions, goals and record had not ended.
