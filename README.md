# Sukhona-MTP

Sukhona-MTP is the CXL.mem request and response path of a Type-3 memory expander: link ingress with
HDM decode, a banked hazard tracker, two DDR5 channel schedulers with ten SRAM macros, a response unit
and an AHB-Lite register port. It is built flat in ASAP7 as one level, `mtp`, with a 900 MHz core
clock and channel 1 on a supply that the board can switch off.

![Layout](doc/images/layout.png)

The placed design of run `place_clean`: link logic west, channel 0 macros south-west, the shaded
PD_CH1 region with channel 1 and its macros, the keep-out beside its regfile, and the always-on strip
at the east edge (picture from `flow/layout_image.tcl`, scaled down; the routed one is
doc/images/layout_final.png).

The block is **not signed off**. `make signoff` in a clean checkout with an empty build folder takes
the RTL through the ECO to a routed GDS with no routing violation, the views, a full `signoff` run
and the project's checks (run `signoff_make_clean`, 3 h 49 min of flow on a 15-core machine; its
verdict is SIGNOFF OPEN). After the ECO, hold is met in every mode at every corner, and static drop,
power, DRC, LVS, grid, gate-level simulation, equivalence and the rtl check pass. Setup misses by
37.8 ps at SS on 18 endpoints, and slew is over the limit on 51 pins at SS. Each open item is on the
pending list (signoff/pending) with its figure. See [Status](#status).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | missed after the ECO: -37.8 ps at SS in `func` and `ch1off`, 18 endpoints; -64.3 ps on the finished database before it; +9.5 ps with the earlier clock tree | `signoff_make_clean`, `signoff_packed_eco` |
| Hold, SS and FF with OCV | 8 ps uncertainty | met after the ECO in every mode at both corners (flow's final report +0.01 ps at FF) | `signoff_make_clean` |
| Fabric clock | 2.5 ns | worst setup slack 1,110 ps at SS in `func` | `signoff_clean` |
| Clock tree | sign-off's port-register rule (55.6 ps), clock slew 60 ps at TT | after the ECO: clock slew 41.2 ps at TT, none over; port registers within the rule, worst 55.3 ps; clock latency 389 ps at SS (69.9 ps early at SS on the finished database before the ECO) | `signoff_make_clean`, `signoff_tree_clocks` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 14.7% of logic cells in the final database | `make vt-report`, `signoff_make_clean` |
| Utilization | 52% | 52% at the floorplan, 54.2% in the final database by `make vt-report` (taps counted) | `signoff_make_clean` |
| Static IR drop at 1.25 times peak | 3% per rail (2.4% at peak) | `VDD` 1.44%, `VDD_CH1` 2.36%, `VSS` 2.397% (`VDD_CH1` and `VSS` at the byte-enable regfiles); passes, `VSS` by 0.003 points | `signoff_make_clean` |
| Routing | clean on M2 to M7 | 0 violations after the ECO's detailed route from guides (68 min on 12 threads); DRC deck clean, LVS passes with the two rails apart | `signoff_make_clean` |
| Cells | about 50,000 planned | 106,150 placed, 118,392 final | `signoff_make_clean` |
| Bench coverage | 90% | 100% of lines, 99.8% of branches | bench |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `mutant_tests_signoff` |
| CI time | about 20 minutes | 19 min 41 s on a clean clone with an empty HOME, beside a flow run at four threads (commit ffb02e5) | `.ci/run` |

## Using it

You need the installed tools: the `signoff` sign-off command, OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make help` lists the targets.

| Command | What it does |
|---|---|
| `.ci/run` | what CI runs: `make ci`, the bench with coverage and mutants beside the flow through global placement, the floorplan check and `signoff --early` (21 minutes on a clean clone, most of it synthesis and placement) |
| `make bench` | `signoff` lock, design and bench checks on the RTL |
| `make model` | the Murphi protocol models (outside CI, needs the `rumur` package) |
| `make synth floorplan place cts grt route finish eco` | the flow stage by stage, into build/flow; each stage reruns when the content of its inputs changes |
| `make check-floorplan early` | the floorplan and scan targets, and `signoff --early` on the placed database |
| `make checks` | the project's own netlist checks (doc/checks.rst) |
| `make pick-equiv` | the proof that the rewritten channel pick equals its earlier form |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC by mode, UPF and the IR maps, into build/views |
| `make signoff` | every stage to GDS with the ECO, the views, the full `signoff` run and the project's checks (about 5 hours on 15 cores) |

The documents are in doc/: the specification, the interface, the microarchitecture, the protocol
model, the design review, the integration notes and the checks.

## Status

The latest run is `signoff_make_clean` (runs/signoff_make_clean.rst): one untouched `make signoff`
in a fresh clone of commit ffb02e5 with an empty build folder, on a new machine. Every flow figure
equals run `signoff_rebuild`'s, the ECO's final database too, so the flow repeats across machines at
its fixed thread counts. The ECO's repair reached +20.8 ps on the old wires, and its route from
guides left -37.8 ps at SS on a path from the ingress into the channel 1 queue's hit decode (18
endpoints, -302.8 ps in all). The `signoff` run ended SIGNOFF OPEN, with every miss on the pending
list, and the project's checks passed.

The figures of the earlier clock tree are from run `signoff_packed_eco`
(runs/signoff_packed_eco.rst), where every timing item passed after the ECO.

Closed:

- Specification (doc/), with the plan review, the Murphi protocol models (`make model`, both pass)
  and their findings applied.
- RTL of every unit at full size, `TRACKER_ENTRIES` = 48. **RTL freeze** is declared at commit
  74b5b06: from now on an RTL change needs a reason from a report, a review or a failing test.
  One change since, for the rtl check's report: the register arrays are declared packed (commit
  bd9ebcf, runs/synth_packed_arrays.rst). The layout figures here are of that RTL.
- Testbench: 12 runs pass, every accepted request held to 227 counted cycles from acceptance to answer (run `bench_wait_limit`), with coverage (100% of lines, 99.8% of branches) and mutants (27 of 30,
  19 of 20, run `mutant_tests_signoff`) in CI. The bench before the wait limit also passed on the
  synthesized and the final netlist (sign-off's gatesim, 24 of 24 items), and so did the present
  bench on the netlists of run `signoff_make_clean` (`--only gatesim`).
- The resets run of the testbench passes seeds 1 to 30 and 101, 142, 258 and 276. Its resets inside
  an AHB write now fall between core clock edges, where those four seeds had put one on an edge
  (run `bench_reset_race`).
- Flow to GDS from an empty build folder: floorplan (core 264.06 x 203.04 um at 52%, die
  266.22 x 205.20 um, PD_CH1 region with an 11 um always-on strip east of it), both grids to M9
  with the bump array over the strip (13 `VDD`, 17 `VSS` and 5 `VDD_CH1` bumps) and M5 straps over
  the byte-enable regfiles, 8 scan chains with a buffer at every scan port, detailed placement in
  the region, the clock tree with the channel 1 tree in its domain (doc/specification.rst, Clock
  tree), repair on global routes, routing on M2 to M7 with no violation, fill, GDS, and the ECO
  on the routed database (flow/eco.tcl, eco_route.tcl and eco_detail.tcl): repair on the extracted
  wires, global route of the 1,310 changed nets, detailed route from guides with no violation.
- Hold in `func`, `ch1off` and `shift` at SS and FF after the ECO, the `shift` removal at the
  reset synchronizers included, and setup everywhere but the miss below (run `signoff_make_clean`).
- Static drop under 2.4% on all three nets (`VDD` 1.44%, `VDD_CH1` 2.36%, `VSS` 2.397%), after
  the supply changes of runs/ir_grid_trial.rst; the drop maps are doc/images `ir_vdd.png` and `ir_vdd_ch1.png`.
- Views (`make views`): GDS, LEF, Liberty at SS and FF in sessions of their own, netlist, SPEF, SDC by
  mode, UPF and both drop maps.
- The project's own checks pass on the final database after the ECO: reset state, scan shift
  through all 8 chains, clamps (609 nets), X-propagation after a rail loss, SLVT share (14.7%) and
  utilization (54.2%); each fails on its bad input (doc/checks.rst).

Open, in signoff/pending with their figures:

- Setup: -37.8 ps at SS in `func` and `ch1off` on 18 channel 1 queue endpoints after the ECO of
  runs `signoff_rebuild` and `signoff_make_clean`. The ECO's route from guides lost 58.5 ps of its repair on that path.
- Slew: 51 pins over the Liberty limit at SS (worst 381.9 ps), 47 at TT and 58 at FF, in the
  channel 1 read buffer and command output, after the same ECO.
- Port skew passes after that ECO, and its row is gone.
- A second ECO round on the routed ECO database (run `eco_second_round`, a trial) changed 79 nets
  and estimated +21.1 ps, but its route from guides left -100.2 ps in channel 0, where launch and
  capture clocks came 71 ps apart. The routing sessions lay the clock tree's wires again, which is
  the likely cause of both rounds' losses. The next ECO has to keep the clock wires as routed.
- Four mutants survive the mutants check, which passes its bars. `test=ch1_offline` catches
  mutant 16 since run `mutant_tests_signoff`. The other four read as unreachable from the ports,
  by a reading of the RTL that is not a proof (run record "Run: bench tests for the surviving
  mutants").
- The floorplan check that CI runs on the globally placed database has four pending rows: cells
  over the keep-out, and always-on cells in the region and on its rail, which the domain step moves
  out before legalization.
- The design has 106,150 cells after placement and 118,392 in the final database, about twice
  the planned 50,000.
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
