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

The block is **not signed off**. `make signoff` takes the RTL through the timing ECO and the
threshold-voltage ECO to a routed GDS with no routing violation, the views, a full `signoff` run and
the project's checks. In the latest run (`eco_slew40`) every timing item passes in every mode at
both corners (setup +10.2 ps at SS, hold +1.9 ps), and static drop, power, DRC, LVS, routing, grid,
gate-level simulation, equivalence and the rtl check pass. Two items are open, each on the pending
list (signoff/pending) with its figure: slew over the Liberty limit on one net of 35 loads in the
channel 1 command output (18, 20 and 26 pins at SS, TT and FF), and port skew on two channel 1
registers (58.4 ps against 55.55 ps at SS). See [Status](#status).

Run `wire_port_trial` (a clean clone of commit fedaac8 with an empty build folder, still at sign-off
when this was written) brings the calibrated wire model, the 35% slew margins of the placement and
global-route repairs and the port-register step of the clock tree. On its routed tree every port
register lies within 32.4 ps of the mean, against 58.4 ps before, and after both ECO stages setup is
+13.1 ps at SS and hold +6.4 ps at FF (flow's final report); sign-off's slack check passed 66 of 66
items, and LVS and DRC passed. Slew still misses on one net of 28 loads, now in the channel 1 read
buffer (runs/wire_port_trial.rst). The power grid of run `ir_margin` (every rail at most 1.89% in a
trial on the cells of `eco_slew40`) came after that run and has not been through the flow.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | met: +10.2 ps at SS in `func` and `ch1off` after both ECO stages (sign-off; -22.4 ps after the timing ECO alone and -64.3 ps on the finished database, flow's figures) | `eco_slew40` |
| Hold, SS and FF with OCV | 8 ps uncertainty | met in every mode at both corners after both ECO stages: worst +1.9 ps at SS, +3.8 ps at FF (sign-off) | `eco_slew40` |
| Fabric clock | 2.5 ns | worst setup slack 1,110 ps at SS in `func` | `signoff_clean` |
| Clock tree | sign-off's port-register rule (55.6 ps), clock slew 60 ps at TT | clock slew 40.2 ps at TT, none over; port registers: **missed** at SS by 2 of 3,344, worst 58.4 ps (55.3 ps and passing before the ECO's second route, run `signoff_make_clean`), 38.8 ps at TT, 31.8 ps at FF; clock latency 389 ps at SS | `eco_slew40` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 14.8% of logic cells in the final database | `make vt-report`, `eco_slew40` |
| Utilization | 52% | 52% at the floorplan, 54.6% in the final database by `make vt-report` (taps counted) | `eco_slew40` |
| Static IR drop at 1.25 times peak | 3% per rail (2.4% at peak) | `VDD` 1.445%, `VDD_CH1` 2.361%, `VSS` 2.3993% (`VDD_CH1` and `VSS` at the byte-enable regfiles); passes, `VSS` by 0.0007 points | `eco_slew40` |
| Routing | clean on M2 to M7 | 0 violations after the ECO's detailed route from guides (61 min on 12 threads, peak 44.2 GB); sign-off's routing check, DRC deck clean, LVS passes with the two rails apart | `eco_slew40` |
| Cells | at most 216,000 | 108,036 synthesized, 106,150 placed, 119,640 final | `eco_slew40` |
| Die area | at most 54,650 um2 | 54,628 um2 (266.22 x 205.20 um) | `eco_slew40` |
| Bench coverage | 90% | 99.8% of lines, 99.6% of branches (sign-off's coverage check) | `eco_slew40` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `mutant_tests_signoff` |
| CI time | about 20 minutes | 18 min 4 s on a clean clone of commit 8f85089 with an empty HOME, 62 s of it the legalization that the floorplan check reads | `.ci/run` |

## Using it

You need the installed tools: the `signoff` sign-off command, OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make help` lists the targets.

| Command | What it does |
|---|---|
| `.ci/run` | what CI runs: `make ci`, the bench with coverage and mutants beside the flow through global placement and its legalization after the domain step (`make place-legal`), then the floorplan check and `signoff --early` on that database (about 20 minutes on a clean clone, most of it synthesis and placement) |
| `make bench` | `signoff` lock, design and bench checks on the RTL |
| `make model` | the Murphi protocol models (outside CI, needs the `rumur` package) |
| `make synth floorplan place cts grt route finish eco vt` | the flow stage by stage, into build/flow; each stage reruns when the content of its inputs changes (`make eco-grt` stops the ECO before its detailed route) |
| `make check-floorplan early` | the floorplan and scan targets, and `signoff --early` on the placed database |
| `make checks` | the project's own netlist checks (doc/checks.rst) |
| `make pick-equiv` | the proof that the rewritten channel pick equals its earlier form |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC by mode, UPF and the IR maps, into build/views |
| `make signoff` | every stage to GDS with both ECO stages, the views, the full `signoff` run and the project's checks (about 5 hours on 15 cores) |

The documents are in doc/: the specification, the interface, the microarchitecture, the protocol
model, the design review, the integration notes and the checks.

## Status

The latest run is `eco_slew40` (runs/eco_slew40.rst): on the build folder of run
`signoff_make_clean`, whose stamps follow content, `make` reran finishing (the ECO's slew margin
went from 20% to 40%), the timing ECO and the new threshold-voltage stage, then the views, the full
`signoff` run and the project's checks. Its sign-off ended SIGNOFF FAIL on two items that had no
pending row: port skew (58.4 ps on 2 channel 1 registers) and the recorded setup figure, which moved
from -37.8 to +10.2 ps. With port skew on the pending list, a second full `signoff` run on the same
database with `--record` (run `eco_slew40_record`) ended **SIGNOFF OPEN**: 26 checks passed, clocks
and electrical open on their rows, and runs/signoff.csv rewritten. The stages before finishing are
those of run `signoff_make_clean`, which ran from an empty build folder in a fresh clone, and every
flow figure through the ECO repeated between that run and `signoff_rebuild`.

The threshold-voltage stage (`make vt`, flow/eco_vt.tcl) changes no wire. Every LVT and RVT cell of
the kit has an SLVT twin with the same outline and pins, so the stage swaps the cells of the paths
that still miss setup at SS to SLVT, swaps the cells of paths that miss hold at FF to their slower
RVT twins where setup allows, and keeps the ECO's routed wires and their parasitics. In run
`eco_slew40` it swapped 176 cells for setup (-22.4 to +10.2 ps at SS), one driver for slew and two
cells for hold (-4.5 to +3.8 ps at FF). Run `eco_clock_probe` showed that the ECO's route from guides
loses setup in the data wires; the clock arrivals of its worst paths moved by at most 3.3 ps.

The figures of the earlier clock tree are from run `signoff_packed_eco`
(runs/signoff_packed_eco.rst), where every timing item passed after the ECO.

Closed:

- Specification (doc/), with the plan review, the Murphi protocol models (`make model`, both pass)
  and their findings applied.
- RTL of every unit at full size, `TRACKER_ENTRIES` = 48. **RTL freeze** is declared at commit
  74b5b06: from now on an RTL change needs a reason from a report, a review or a failing test.
  One change since, for the rtl check's report: the register arrays are declared packed (commit
  bd9ebcf, runs/synth_packed_arrays.rst). The layout figures here are of that RTL.
- Testbench: 12 runs pass, every accepted request held to 227 counted cycles from acceptance to
  answer (run `bench_wait_limit`), with coverage (99.8% of lines, 99.6% of branches in run `eco_slew40`) and mutants (27
  of 30, 19 of 20, run `mutant_tests_signoff`) in CI. Bench, coverage, mutants and gatesim (24 of
  24 items, on the synthesized and the final netlist) pass in the full sign-off of run `eco_slew40`.
- The resets run of the testbench passes seeds 1 to 30 and 101, 142, 258 and 276. Its resets inside
  an AHB write fall between core clock edges, where those four seeds had put one on an edge (run
  `bench_reset_race`).
- Flow to GDS: floorplan (core 264.06 x 203.04 um at 52%, die 266.22 x 205.20 um, PD_CH1 region
  with an 11 um always-on strip east of it), both grids to M9 with the bump array over the strip
  (13 `VDD`, 17 `VSS` and 5 `VDD_CH1` bumps) and M5 straps over the byte-enable regfiles, 8 scan
  chains with a buffer at every scan port, detailed placement in the region, the clock tree with the
  channel 1 tree in its domain (doc/specification.rst, Clock tree), repair on global routes, routing
  on M2 to M7 with no violation, fill, GDS, the timing ECO on the routed database (flow/eco.tcl,
  eco_route.tcl and eco_detail.tcl: repair on the extracted wires, global route of the changed nets,
  detailed route from guides with no violation) and the threshold-voltage ECO after it.
- Setup and hold in `func`, `ch1off` and `shift` at SS and FF (sign-off's slack check, 66 of 66
  items, run `eco_slew40`).
- Static drop within the limit on all three nets (`VDD` 1.445%, `VDD_CH1` 2.361%, `VSS` 2.3993% at peak, against 2.4%); the drop maps are doc/images
  `ir_vdd.png` and `ir_vdd_ch1.png`.
- Views (`make views`): GDS, LEF, Liberty at SS and FF in sessions of their own, netlist, SPEF, SDC by
  mode, UPF and both drop maps.
- The project's own checks pass on the final database: reset state, scan shift through all 8 chains, clamps (609 nets), X-propagation after a rail loss, SLVT share (14.8%) and utilization (54.6%); each fails on its bad input
  (doc/checks.rst).

Open, in signoff/pending with their figures:

- Slew: 18, 20 and 26 pins over the Liberty limit at SS, TT and FF (worst 333.3 ps at SS and
  364.3 ps at FF, against 320 ps), all loads of one net in the channel 1 command output: 35 NOR2 and
  AO21 inputs behind a BUFx16f repeater, where the wire sets the slew. The repair estimated it under
  60% of the limit; a fanout limit for the ECO's repair, or a split of that net, is the next step.
- Port skew: 2 of 3,344 port registers of the channel 1 read buffer arrive 58.4 ps after the mean
  at SS, against 55.55 ps. The ECO's route from guides lays the clock wires again, and these moved
  by about 3 ps; a useful-skew swap of their leaf clock buffer, checked for setup and hold, is the
  next step.
- Four mutants survive the mutants check, which passes its bars. `test=ch1_offline` catches
  mutant 16 since run `mutant_tests_signoff`. The other four read as unreachable from the ports,
  by a reading of the RTL that is not a proof (run record "Run: bench tests for the surviving
  mutants").
- `make signoff` has not run from an empty build folder since the threshold-voltage stage and the
  40% slew margin came in; run `signoff_make_clean` did so for the flow before them.
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
