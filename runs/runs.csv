run,date,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,note
synth_first,2026-12-20,2e983ef,synthesis,,,,,,13236,105019,64 tracker entries; twice the planned 50000 cells (runs/synth_first.rst)
floorplan_scan_constraints,2026-12-20,2e983ef,floorplan (failed),,,,,,,,STA-0562: crossing constraints lost in the scan swap; swap moved before the floorplan (runs/floorplan_scan_constraints.rst)
floorplan_strip_supply,2026-12-20,55bc3dd,floorplan grid (failed),,,,,,,,PSM-0069 VSS connectivity at the east strip (runs/floorplan_strip_supply.rst)
synth_48,2026-12-20,64a6b76,synthesis,,,,,,12838,101454,48 tracker entries
place_gp_48,2026-12-20,be67dc7,global placement and repair (detailed placement failed),see runs/place_gp_48.rst,,,,,14075,,DPL-0017 on a u_ch1 cell; region membership and keep-out misses listed in signoff/pending
synth_pick_split,2026-12-20,74b5b06,synthesis,,,,,,12767,103904,pick split by fill_busy; 2450 cells more than 101454
place_dp_halo,2026-12-20,dc135a4,detailed placement (failed),,,,,,,,FLW-0901 erased setting then DPL-0033 end cap under a grazing halo blockage (runs/place_repaired.rst)
place_unconstrained,2026-12-20,dc135a4,detailed placement report (failed),-443.0,-94788,-14.6,0,,,100622,scan_en timed at 1.111 ns; two max-delay-only pins counted as unconstrained (runs/place_repaired.rst)
place_repaired,2026-12-20,98147ff,placement and timing repair,-2.3,-3.2,-0.2,0,,,103249,ideal clocks at SS; -243.5 ps before repair (runs/place_repaired.rst)
cts_first,2026-12-20,98147ff,clock tree and repair,-21.8,-73.2,-87.9,,,,,clk skew 332 ps at SS; 1330 hold buffers and RSZ-0064 (doc/specification.rst Clock tree)
place_strip_11,2026-12-20,215da82,detailed placement,-171.6,-339.4,-14.0,0,,,102751,east strip 11 um (MTP_EAST_STRIP_MIN=11): TNS -35206 to -339 ps against place_repaired before repair
place_strip_repaired,2026-12-20,215da82,placement and timing repair,-18.7,-42.7,-0.1,0,,,103263,11 um strip; u_ch1 input buffers join the domain after repair
cts_strip,2026-12-20,f1b6a50,clock tree and repair,-0.5,-0.5,2.7,,,,,clock gate at the region edge; 5291 hold buffers; clk skew 307 ps (doc/specification.rst Clock tree)
route_first,2026-12-20,98147ff,global route and repair (failed),,,,0,,,,GRT without overflow (31.6% usage); DPL-0036 on four long-wire buffers of repair_design inside global route (runs/route.rst)
route_strip,2026-12-20,f1b6a50,detailed route,,,,0,4,,,1 h 51 min on 8 threads; 4 M4 spacing violations at rd_out[0] of the abutting read-return macros (runs/route.rst)
finish_strip,2026-12-20,f1b6a50,final report and GDS,-188.6,,-118.1,0,4,15789,117263,flow's own extraction; setup at SS and hold at FF; flow drop analysis VDD 4.89% VDD_CH1 3.58% VSS 3.35% (runs/route.rst)
signoff_first,2026-12-20,3295435,full sign-off (FAIL),-188.6,-22940,-254.3,0,0,15789,117263,21 checks pass including drc lvs gatesim equiv crossings; fails listed in signoff/pending (runs/signoff_first.rst)
eco_first,2026-12-20,e42de42,ECO timing repair (failed),-188.6,,-119.8,,4,,,RSZ-0074 in repair_timing after global_route -start_incremental on the routed database (runs/eco_first.rst)
eco_second,2026-12-20,ea5d3da,ECO repair (stopped in routing),0.3,0,2.4,,,,,placement estimates for changed nets: setup -188.6 to +0.3 and hold -119.8 to +2.4 ps before extraction; incremental global route of 16087 nets unfinished after 40 min (runs/eco_second.rst)
eco_third,2026-12-20,83abaee,ECO repair (stopped in routing),0.3,0,2.4,,,,,unchanged cells locked: 8747 nets; incremental global route unfinished after 18 min (runs/eco_second.rst)
place_clean,2026-12-20,5f9ae3d,placement and timing repair,1.1,0.0,,0,,,103168,make signoff from a clean clone; macro columns 1 um apart; ideal clocks at SS; 17.2% SLVT
cts_clean,2026-12-20,95f24dd,clock tree and repair,0.3,0.0,7.7,,,,,channel 1 tree (932 cells) in PD_CH1; clk skew 212.8 ps at SS; 8398 hold buffers (doc/specification.rst Clock tree)
grt_clean,2026-12-20,95f24dd,global route,-124.7,-16394,-38.7,0,,,,no repair in the route stage; clock nets on M4 to M7; 27.9% usage
eco_fourth,2026-12-20,95f24dd,ECO repair (stopped in routing),0.3,0,2.4,,,,,full global route ahead of the incremental one; stopped after a few minutes to leave memory for the clean run (runs/eco_second.rst)
route_clean,2026-12-20,95f24dd,detailed route,,,,0,0,,,1 h 36 min on 8 threads and 43.4 GB at peak; 43955 violations after the first pass then 7931 171 10 and 0; macro columns 1 um apart remove the M4 markers
finish_clean,2026-12-20,95f24dd,final report and GDS,-134.9,,-34.7,0,0,15651,115489,flow's own extraction before the ECO; hold at FF; flow drop analysis VDD 4.60% VDD_CH1 2.99%
eco_clean_first,2026-12-20,963a852,ECO (killed),4.0,0,10.0,,,,,repair reached +4.0 ps setup and +10.0 ps hold before extraction with 1278 hold and 195 slew buffers; detailed route killed for memory at 43.5 GB with a sign-off early run beside it (runs/eco_clean.rst)
eco_clean_second,2026-12-20,489b483,ECO (killed),4.0,0,10.0,,,,,the same repair; detailed route killed by the kernel at 49 GB with both corners parasitics loaded and nothing beside it; the ECO is now split into a repair session and a routing session
eco_clean_third,2026-12-20,7d1a13b,ECO routing session (killed),4.0,0,10.0,,,,,routing alone on six threads: 41.7 GB at 20% of the first pass then killed; its global route saw only the 2964 unwired nets (1.03% usage) (runs/eco_clean.rst)
signoff_clean,2026-12-20,2913cc9,full sign-off on the database before the ECO (FAIL on two stale pending rows),-134.9,-12080,-34.9,0,0,15651,115489,21 checks pass including routing drc lvs gatesim equiv crossings power 106.0 mW; IR VDD 3.10% VDD_CH1 2.91% VSS 3.04%; port skew 91.6 ps (runs/signoff_clean.rst)
signoff_clean_shift,2026-12-20,4384c7a,sign-off --only slack on the same database (constrained exceptions sdc cut by a 30-minute time-out),-134.9,-12080,-34.9,,,,,shift constraints with register-only crossing bounds and pwr_ch1_good asynchronous: the shift setup miss (-1484 ps) and the pwr_ch1_good hold miss are gone
eco_jemalloc,2026-12-21,f86238d,ECO routing session (stopped),,,,,,,,the eco_clean_third routing session on the jemalloc allocator: 21.7 GB at 10% and 33.2 GB at about 15% of the first pass; the growth is held memory; the ECO now routes the repaired placement from scratch (runs/eco_reroute.rst)
grt_repair_trial,2026-12-21,a9d745f,global route with repair (trial; no detailed route),-10.4,,4.6,0,,,,repair after the global route on the clean run's tree: -124.7 to -10.4 ps setup and -38.7 to +4.6 ps hold on global-route parasitics with 201 slew 8 setup and 1468 hold buffers; 0 overflow; 22 minutes (runs/grt_repair_trial.rst)
eco_reroute,2026-12-21,a9d745f,ECO routed to GDS,-246.8,-6164,-45.2,0,0,15780,116983,repair to +20.1 ps setup and +10.0 ps hold on the old wires then a route from scratch: 0 overflow and 0 DRT violations in 1 h 23 min at 42.9 GB; the new wires undid the repair (runs/eco_reroute.rst)
signoff_eco_reroute,2026-12-21,a9d745f,full sign-off after the ECO (FAIL on one stale pending row),-246.8,-6164,-45.2,0,0,15780,116983,22 checks pass including routing drc lvs gatesim equiv crossings power 106.2 mW; open: setup; hold; slew 380 pins; port skew 124.8 ps; clock slew 119.4 ps; IR VDD 3.15% VDD_CH1 2.91% VSS 3.04%; rtl 5169 registers; record; the shift removal miss is closed
synth_packed_arrays,2026-12-21,f9ada1e,synthesis,,,,,,,108046,register arrays declared packed for the rtl check's pairing; bench coverage mutants pass; 25962 um2 with macros against 25684 before (runs/synth_packed_arrays.rst)
ir_grid_trial,2026-12-21,a9d745f,static drop on edited copies of the final database (trial),,,,,,,,bump array moved east with a VSS strap in the strip and M5 straps over the regfiles: VDD 1.17% VSS 1.31% VDD_CH1 1.61% against 3.15 3.04 2.91 (runs/ir_grid_trial.rst)
place_packed_dpl,2026-12-21,0286b78,placement (failed),,,,,,,,DPL-0017 after 45 minutes: two buffers in a 2 um sliver between a channel 1 macro and the region edge needed a 36.4 um move; legalization limit raised to 60 by 40 um (runs/place_packed_dpl.rst)
full_packed,2026-12-21,ff410a9,detailed route (stopped by machine shutdown),-66.8,-12487,4.5,0,,,106150,global-route figures after the repair on global routes (trial had -10.4); CTS setup +0.1 hold +7.9; 936 channel 1 tree buffers in PD_CH1; build folder lost with the machine (runs/full_packed.rst)
signoff_packed,2026-12-21,2e81e56,finished database and full sign-off (ECO stopped for time),-70.3,-9567,-10.8,0,0,15944,119521,make signoff from an empty build folder to the finished database; detailed route 2 h 54 min 0 violations 42.8 GB; IR VDD 1.37% VDD_CH1 2.36% VSS 2.40% pass; rtl passes but its two stale pending rows; shift removal -42.8 ps without the ECO; slew 166 pins at SS; port skew 89.1 ps; clock slew 102.8 ps; SIGNOFF FAIL with 23 passed (rtl on two stale rows; slack on the removal miss with no row) (runs/signoff_packed.rst)
signoff_packed_slack,2026-12-21,2e81e56,slack check again with the removal row (--only slack),-70.3,-9567,-10.8,,,,,OPEN: 58 of 66 items pass and every miss is pending (1088 s on four jobs)
signoff_packed_rtl,2026-12-21,2e81e56,rtl check again without its two stale rows (--only rtl),,,,,,,,PASS: 6 of 6 items (280 s); the packed register arrays pair every register
eco_trial_packed,2026-12-21,2e81e56,ECO repair and global route on the finished database (trial; detailed route not run),20.5,,10.0,0,,,,repair to the 20 ps setup and 10 ps hold margins on extracted wires with 948 changed nets and the reset synchronizer delay stages; global route of the changed nets with no overflow and every net guided; 24 minutes (runs/signoff_packed.rst)
signoff_packed_head,2026-12-21,2e81e56,full sign-off with the head pending list (not ended),-70.3,,-10.8,,,,,stopped with the session after 75 minutes: 18 checks passed and slack and electrical OPEN by then; rtl mutants clocks sdc constrained exceptions goals record not ended; no verdict
mutant_tests,2026-12-21,63d0bf0,sign-off design and bench,,,,,,,,mutant 16 caught by test=ch1_offline on the mutated netlist; mutants 3 6 18 97 read as unreachable from the ports; bench runs 22.9 s in all
mutant_tests_signoff,2026-12-21,94891c5,"sign-off bench, coverage, mutants and gatesim (--only) on the finished database of signoff_packed",,,,,,,,PASS 4 of 4 in 21 min: mutants 27 of 30 and 19 of 20 (survivors 3 6 18 97); coverage 100% lines 99.8% branches; gatesim 24 of 24
cts_bypass,2026-12-21,94891c5,"clock tree stage on the placed database of signoff_packed, with a bypass of the strip branch's fanout-1 buffers (trial, not kept)",0.1,0.0,7.9,,,,,removing two fanout-1 buffers on the strip's branches moved the strip registers' mean arrival by 4.3 ps (528.5 to 524.2 ps); 8269 hold buffers against 8028; dropped
cts_strip_feed,2026-12-21,94891c5,"clock tree stage on the placed database of signoff_packed, with the strip branch added to the flow of that commit (trial)",0.1,0.0,7.9,,,,,the strip's own branch of 5 band buffers from clknet_2_3_0: strip mean +23.6 ps and latest +34.0 ps from the mean of all registers (were +57.5 and +105.9); hold WNS before repair -76.6 ps (was -106.5); 7029 hold buffers (was 8028); not routed (runs/cts_strip_feed.rst)
signoff_packed_eco,2026-12-21,94891c5,"make signoff resumed at the ECO on the build of signoff_packed: ECO, final report, GDS, views, full sign-off, checks",9.5,0.0,2.5,0,0,15984,119989,"SIGNOFF FAIL: 24 passed; slack failed only on its five stale pending rows (every timing item passed); clocks, electrical and record open; ECO 3 h 30 min (detailed route 3 h 09 min, 0 violations); sign-off 2 h 25 min (runs/signoff_packed_eco.rst)"
signoff_packed_eco_head,2026-12-21,b67b4c0,"full sign-off of the signoff_packed_eco database with the corrected pending list (not ended)",9.5,0.0,2.5,,,,,"stopped by the session end at 01:28 with routing not ended: slack PASS 66 of 66, clocks and electrical OPEN on their rows, every other check passed; no verdict"
bench_wait_limit,2026-12-22,039cdca,sign-off bench,,,,,,,,every request held to 227 counted cycles from acceptance to answer; 16 of 16 pass with the longest counted wait 115 (129 over 167 more seeded runs); a withheld NDR grant and a withheld channel 1 DRS grant both fail (runs/bench_wait_limit.rst)
signoff_tree,2026-12-22,72bcbd7,"make signoff on the build of signoff_packed_eco from the clock tree (strip branch, macro clock buffers) through finishing; stopped at the ECO",-64.3,,-29.5,0,0,15814,117733,"clock tree 18.7 min (6641 hold buffers), global route and repair 28.5 min, detailed route 2 h 57 min (0 violations, peak 43.4 GB), finishing 23 min; flow slack at SS and FF before the ECO (runs/signoff_tree.rst)"
signoff_tree_clocks,2026-12-22,72bcbd7,"sign-off clocks and ir (--only) on the finished database of signoff_tree, before the ECO",,,,,,,,"clocks FAIL on the stale clock slew row: clock slew 39.6 ps at TT (was 102.9); port skew 69.9 ps early at SS (925 of 3344 over), 46.4 at TT and 33.8 at FF pass; ir ERROR: yosys stopped on nets named like instances, renamed by the ECO since 6d45a4f"
eco_trial_tree,2026-12-22,6d45a4f,"ECO repair step alone (flow/eco.tcl) on the finished database of signoff_tree (trial, not used)",20.8,,10.0,,,,,"18 nets renamed; setup -64.25 and hold -7.66 ps before it on extracted wires; 156 slew nets with the 20% margin (172 buffers), 472 hold buffers, 1310 changed nets; figures are the repair's own estimates"
signoff_rebuild,2026-12-22,dc73278,"make signoff from an empty build folder (clock tree net names, split route stamps, 12 routing threads): ECO, GDS, views and full sign-off",-37.8,-303,0.0,0,0,15890,118392,"flow to the ECO's GDS in 2 h 44 min (detailed route 44.8 min and ECO 64 min on 12 threads, peaks 44.3 and 44.7 GB); figures through finishing equal signoff_tree's; ECO repair +20.8 ps on old wires, -37.8 ps extracted; sign-off: hold met everywhere, setup -37.8 ps at SS in func and ch1off (18 endpoints, no pending row), slew 51 pins at SS on its row (runs/signoff_rebuild.rst)"
bench_reset_race,2026-12-22,ffb02e5,bench on the RTL (Verilator with the build options of signoff),,,,,,,,"the three core resets inside an AHB write fell on a clk edge with seeds 101, 142, 258 and 276 and now fall 0.4 of a clk period after one; test=resets passes seeds 1 to 30 and those four, the 12 bench runs pass; a ready forced high in core reset fails; on ffb02e5 with this run's testbench change (runs/bench_reset_race.rst)"
signoff_make_clean,2026-12-23,ffb02e5,"make signoff, untouched, in a fresh clone with an empty build folder on a new machine: ECO, GDS, views, full sign-off and checks",-37.8,-303,1.7,0,0,15890,118392,"flow to the ECO's GDS in 3 h 49 min (detailed route 73.6 min, ECO 93 min on 12 threads); every flow figure equals signoff_rebuild's; SIGNOFF OPEN (26 passed; slack and electrical open on their rows; record within bounds); checks pass, SLVT 14.7%, utilization 54.2% (runs/signoff_make_clean.rst)"
eco_second_round,2026-12-23,73feab9,"second ECO round (trial) on the routed ECO database of signoff_make_clean: repair, global route of changed nets, detailed route from guides, final report",-100.2,,5.8,0,0,15897,118421,"79 changed nets (26 slew buffers, 2 hold buffers, 8 resized), estimate +21.1 ps; setup -100.2 ps in channel 0, lost in the data path (the 71 ps between its launch and capture clocks was there before the ECO, run eco_clock_probe); not taken into the flow (runs/eco_second_round.rst)"
eco_clock_probe,2026-12-23,a2cdb44,"timing sessions on the databases before the ECO, after it and after the trial second round, each with its SPEF",-37.8,-303,,,,,,"clock arrivals of the worst paths moved at most 3.3 ps across the three databases; the ECO's losses are in the data wires, not the clock wires (runs/eco_clock_probe.rst)"
vt_first,2026-12-23,a2cdb44,"threshold-voltage ECO (flow/eco_vt.tcl, one session) on the ECO database of signoff_make_clean, final report, GDS, partial sign-off",20.6,0,1.7,0,0,15890,118392,"170 cells to SLVT (87 paths within 10 ps); sign-off slack PASS 66 of 66, slew 41/39/56 pins at SS/TT/FF; lvs FAIL: the session extracted before writing the database, which lost wires in the GDS; extraction moved to a session of its own (runs/vt_first.rst)"
eco_slew40,2026-12-23,8b9a175,"make signoff on the build of signoff_make_clean from finishing: timing ECO with a 40% slew margin, threshold-voltage stage with its hold step, GDS, views, full sign-off and checks",10.2,0,1.9,0,0,16111,119640,"ECO repair 1,380 buffers in 935 nets for slew, 512 hold buffers, 3,656 changed nets, detailed route 61 min (peak 44.2 GB) clean; stage 179 swaps (setup -22.4 to +10.2 ps, hold -4.5 to +3.8 ps at FF); SIGNOFF FAIL: 26 passed, clocks failed on port skew 58.4 ps (2 of 3344 registers, no row), record on the setup figure; slew 18/20/26 pins on one net; lvs passes; checks pass, SLVT 14.8% (runs/eco_slew40.rst)"
eco_slew40_record,2026-12-23,8315a70,"full sign-off with --record on the database of eco_slew40, port skew on the pending list",10.2,0,1.9,0,0,16111,119640,"SIGNOFF OPEN: 26 passed, clocks (port skew 58.4 ps) and electrical (slew 18/20/26 pins on one net) open on their rows; runs/signoff.csv rewritten (runs/eco_slew40.rst)"
ci_floorplan,2026-12-23,8f85089,"global placement legalized after the domain step (make place-legal), floorplan check and signoff --early on it; .ci/run on a clean clone",,,,,,,105892,"floorplan check passes on 3_3_place_legal.odb (0 cells over the keep-out, 28964 in PD_CH1, 0 outside, 0 always-on inside) and fails 4 items on 3_3_place_gp.odb; legalization 62 s; --early taps judged on all 105892 cells (105241 on the global placement); CI 18 min 4 s (runs/ci_floorplan.rst)"
wire_model,2026-12-23,a18dc66,"estimate sessions on 5_1_grt.odb against the extraction of 6_final_routed.odb of the last full run, SS only, no flow stage",-64.3,,,,,,,"global-route estimate WNS -49.8 ps with the platform's values and -61.5 ps with flow/wire_rc.tcl against -64.25 ps extracted; medians est/ext C 0.99, slew 0.98, wire delay 0.95; extracted over estimated slew at pins estimated at 200 ps or more reaches 1.41 (global route) and 1.52 (placement) at p99.9, so about 30% and 35% slew margin (runs/wire_model.rst)"
port_skew_probe,2026-12-23,8b9a175,"clock arrival sessions on the tree, global-route and final databases of eco_slew40, and trials of the port-leaf balancing step",,,,,,,,"port registers -49.4 to +48.7 ps from the mean at SS at the tree's estimate, -54.4 to +58.4 ps extracted (sign-off's figures); change from estimate to extraction -23.5 to +11.2 ps (1st and 99th percentiles); balancing at 26/39 ps on the tree: 51 delay buffers, 3 leaves moved, all within (runs/port_skew_probe.rst)"
ir_trial_base,2026-12-23,a18dc66,"grid removed and rebuilt unchanged by flow/pdn.tcl and flow/bumps.tcl on a copy of the final database of eco_slew40; sign-off ir only",,,,,,,,"VDD 1.4446%, VDD_CH1 2.3611%, VSS 2.3993%, equal to eco_slew40, so the trial method holds (runs/ir_margin.rst)"
ir_trial_local,2026-12-23,a18dc66,"grid rebuilt with M6 and M7 straps over both regfiles and an M5 pair at the east edges of core and region, on the eco_slew40 database; sign-off ir only",,,,,,,,"VDD 1.4213%, VDD_CH1 2.0321%, VSS 2.1460%; straps may overlap signal wires in this trial (runs/ir_margin.rst)"
ir_trial_m8,2026-12-23,a18dc66,"as ir_trial_local with M8 straps 2.0 um wide, on the eco_slew40 database; sign-off ir only",,,,,,,,"VDD 1.2504%, VDD_CH1 1.7803%, VSS 1.8907%; committed as the grid change (runs/ir_margin.rst)"
wire_port_trial,2026-12-23,fedaac8,"make grt then make signoff in a clean clone with an empty build folder: calibrated wire model, 35% slew margins, port-leaf step (grid of eco_slew40), both ECO stages, views, full sign-off",13.1,0,7.2,0,0,16228,120344,"SIGNOFF FAIL: 25 passed; ir failed on VSS 2.4063% (old grid), clocks on one strip register at 107.8 ps clock slew and the stale port-skew row; electrical open, 28 slew pins on one ECO repeater net; port skew 29.8/30.8/32.0 ps at SS/TT/FF; setup -160.5 ps before the ECO, -18.7 after it, +13.1 after the threshold-voltage stage (runs/wire_port_trial.rst)"
mutant_proofs,2026-12-23,490da84,"equivalence proofs of the surviving mutants (make mutant-proofs), then sign-off of design, bench and mutants",,,,,,,,"mutant 6 proved equivalent from reset with free inputs, mutant 3 under the assumption that a release names one of the 48 entries; 18 and 97 open; no mutants.keep, since a keep takes a whole module out; mutants check 27 of 30 and 19 of 20 caught (runs/mutant_proofs.rst)"
bench_register_faults,2026-12-24,9344378,"bench (signoff --only lock,design,bench) with the new reset and rail-loss tests, on the RTL of a7ffcce and of 9344378",,,,,,,,"before the mend test=resets failed (2 of 49 fabric-reset and 9 of 148 core-reset trials one answer behind) and test=rail_loss failed (ERR_COUNT +2 for any number of clean-up writes); after it 12 of 12 runs pass (runs/bench_register_faults.rst)"
handshake_check,2026-12-24,de327aa,"make handshake-check: Icarus, 666 core-reset and 168 fabric-reset trials, answer word against the taking edges",,,,,,,,"RTL of a7ffcce: 120 edges with the word changed 1 to 1,056 ps before an edge with the acknowledge high, HANDSHAKE FAIL; current RTL: 4,999 edges, closest change 5,557 ps before, HANDSHAKE PASS (doc/checks.rst)"
signoff_closure,2026-12-24,50e659d,"make vt in a clean clone with an empty build folder (register repair, free scan_en in shift, grid of ir_margin, two global-route repair rounds, far-register step, ECO split of new repeater nets), then make signoff --record in a clean clone of c08600f on that build",17.2,0,5.6,0,0,16487,122740,"SIGNOFF FAIL: 25 passed; goals failed on die_area_um2 54,839 (at most 54,650, outline follows the synthesized area); electrical open, 19/13/15 slew pins at SS/TT/FF in channel 1's buffers; slack 66/66 with scan_en timed in shift; port skew 33.8/36.4/38.1 ps; clock slew 30.6 ps; drop 1.186/1.743/2.141%; checks: vt-report utilization 55.1% and clock-tree PD_CH1 +91.3 ps fail (runs/signoff_closure.rst)"
handshake_left_over,2026-12-24,1f1061a,"make handshake-check with burst parts and the synchronizer model (crossing delays, 100 ps metastable window), on the RTL of 782025d and abf9022 and on abf9022 with drains of 0 to 3; signoff --only lock,design,bench,coverage,mutants on abf9022",,,,,,,,"before the mend the four burst parts fail (closest change 6 ps before a taking edge, 512 answers taken on a left-over acknowledge); after it all five parts pass (closest 5,104 ps); drain 0 and 1 fail, 2, 3 and 6 pass; bench 16 of 16, coverage 100% lines, mutants 27 of 30 and 19 of 20 (runs/handshake_left_over.rst)"
signoff_handshake,2026-12-24,260c0cd,"make vt in a clean clone from the floorplan (synchronized answer tag, drain after a fabric reset, tag bound 555 ps), then make signoff --record in the same clone at ece5435",12.0,0,2.3,0,0,16421,121754,"SIGNOFF OPEN: 26 passed; electrical open, 20/18/23 slew pins at SS/TT/FF in channel 1 buffers; goals pass, die_area_um2 54,839 (at most 54,850); slack 66/66; port skew 30.6/30.5/31.2 ps; clock slew 28.1 ps; drop 1.206/1.737/2.144%; checks: vt-report pass (utilization 55.0%), clock-tree fails on PD_TOP +87.9 and PD_CH1 +69.8 ps (runs/signoff_handshake.rst)"
handshake_core_reset,2026-12-25,c32c8c5,"make handshake-check with core resets in the burst parts and parts burst4 and burst5, on the slave of 3ce12c1, on the mended slave and on handshake_left_over_ack; the functional ECO on the finished database of signoff_handshake against make resynth with signoff --only equiv,rtl; signoff --only lock,design,bench,coverage,mutants on the mended RTL",,,,,,,,"before the mend burst2, burst4 and burst5 fail (burst4: 16 OKAY reads of another register, 148 left-over takes, 50 captures of a changing request word, closest 276 ps); after it all seven parts pass, latest late ERROR 18.8 ns after rst_n rose (bound 30 ns); ECO equiv 6/6 and rtl 6/6, equiv fails without the ECO; bench 16/16, coverage and mutants pass with survivors 3, 6, 18, 98 (runs/handshake_core_reset.rst)"
signoff_core_reset,2026-12-25,de40bae,"make vt on the build folder of signoff_handshake (timing ECO with the functional ECO of the register handshake mend, threshold-voltage stage; earlier stages kept by their digests), then make signoff --record on de40bae with make resynth",11.8,0,2.7,0,0,16421,121763,"SIGNOFF OPEN: 27 passed; electrical open, 14/17/34 slew pins at SS/TT/FF in channel 1 buffers; equiv 6/6 against the mended RTL, rtl 6/6; goals pass, die_area_um2 54,839 (at most 54,850); slack 66/66; port skew 31.3/31.0/31.6 ps; clock slew 27.6 ps; drop 1.206/1.737/2.144%; checks: handshake (seven parts) and vt-report pass, clock-tree fails on PD_TOP +87.0 and PD_CH1 +70.7 ps (runs/signoff_core_reset.rst)"
bench_power_up_resets,2026-12-26,50f3be3,"test=resets with core resets at each edge of a channel 1 power-up, on rtl/ and on rtl/ with the ramp counter's reset removed; make xreset on both; make resynth and signoff --only gatesim; .ci/run on a clean clone",,,,,,,,"rtl/: 23 trials at 20 edges, BENCH PASS; without the counter's reset 16 trials at 19 to 4 edges, BENCH FAIL, and XRESET FAIL; gatesim 12 of 13 items, all synthesized-netlist runs pass, final netlist not run (no final database); CI 25 min 52 s, bench 16/16, coverage 100%/99.825%, mutants 27/30 and 19/20 (runs/bench_power_up_resets.rst)"
