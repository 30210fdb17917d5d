# Sukhona-MTP

Sukhona-MTP is the CXL.mem request and response path of a Type-3 memory expander: link ingress with
HDM decode, a banked hazard tracker, two DDR5 channel schedulers with ten SRAM macros, a response unit
and an AHB-Lite register port. It is built flat in ASAP7 as one level, `mtp`, with a 900 MHz core
clock and channel 1 on a supply that the board can switch off.

![Layout](doc/images/layout.png)

The placed design of run `place_clean`: link logic west, channel 0 macros south-west, the shaded
PD_CH1 region with channel 1 and its macros, the keep-out beside its regfile, and the always-on strip
at the east edge (picture from `flow/layout_image.tcl`, scaled down; the routed database of run
`wire_port_trial` is doc/images/layout_final.png).

The block is **not signed off**. `make signoff` takes the RTL through the timing ECO and the
threshold-voltage ECO to a routed GDS with no routing violation, the views, a full `signoff` run and
the project's checks. In the latest run (`wire_port_trial`, a clean clone of commit fedaac8 with an
empty build folder) every timing item passes in every mode at both corners (setup +13.1 ps at SS,
hold +7.2 ps at FF), every port register lies within 32.0 ps of the mean clock arrival, and LVS,
DRC, routing, grid, power, gate-level simulation, equivalence and the rtl check pass. Its verdict is
SIGNOFF FAIL on three items, each now on the pending list (signoff/pending) with its figure: static
drop on `VSS` (2.4063% against 2.4%, on the grid before run `ir_margin`), the clock slew of one strip
register (107.8 ps against 60 ps at TT) and slew on one net of 28 loads behind an ECO repeater (28
pins). The stronger grid and the clock tree's step for far registers are in the flow since and have
not been through it. See [Status](#status).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | met: +13.1 ps at SS in `func` and `ch1off` after both ECO stages (sign-off; -18.7 ps after the timing ECO alone and -160.5 ps on the finished database, flow's figures) | `wire_port_trial` |
| Hold, SS and FF with OCV | 8 ps uncertainty | met in every mode at both corners after both ECO stages: worst +7.2 ps at FF, +22.2 ps at SS (sign-off) | `wire_port_trial` |
| Fabric clock | 2.5 ns | worst setup slack 1,110 ps at SS in `func` | `signoff_clean` |
| Clock tree | sign-off's port-register rule (55.6 ps), clock slew 60 ps at TT | port registers within 29.8, 30.8 and 32.0 ps of the mean at SS, TT and FF (58.4 ps at SS in run `eco_slew40`); clock slew **missed** on one strip register, 107.8 ps at TT; clock latency 388 ps at SS | `wire_port_trial` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 14.8% of logic cells in the final database | `make vt-report`, `eco_slew40` |
| Utilization | 52% | 52% at the floorplan, 54.6% in the final database by `make vt-report` (taps counted) | `eco_slew40` |
| Static IR drop at 1.25 times peak | 3% per rail (2.4% at peak) | `VDD` 1.370%, `VDD_CH1` 2.373%, `VSS` **2.4063%, missed** (at the byte-enable regfiles); the grid of run `ir_margin` gave 1.250%, 1.780% and 1.891% in a trial on the cells of `eco_slew40` | `wire_port_trial`, `ir_margin` |
| Routing | clean on M2 to M7 | 0 violations after the ECO's detailed route from guides (60.7 min on 12 threads, peak 44.8 GB); sign-off's routing check, DRC deck clean, LVS passes with the two rails apart | `wire_port_trial` |
| Cells | at most 216,000 | 108,036 synthesized, 107,006 placed, 120,344 final | `wire_port_trial` |
| Die area | at most 54,650 um2 | 54,628 um2 (266.22 x 205.20 um) | `wire_port_trial` |
| Bench coverage | 90% | 99.8% of lines, 99.6% of branches (sign-off's coverage check) | `eco_slew40` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `mutant_tests_signoff` |
| CI time | about 20 minutes | 21 min 11 s on a clean clone of commit 45aa62f with an empty HOME (20 min 33 s on db44eeb beside a sign-off run), about a minute of it the legalization that the floorplan check reads | `.ci/run` |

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

The latest run is `wire_port_trial` (runs/wire_port_trial.rst): `make grt` and then `make signoff`
in a clean clone of commit fedaac8 with an empty build folder, 3 h 44 min to the GDS and 81 min of
sign-off. It brought three changes. The estimates of every stage use wire parasitics fitted to the
extraction of a routed database (flow/wire_rc.tcl, run `wire_model`), and the placement and
global-route repairs keep 35% slew margin, derived from the measured spread of routed over estimated
slew. After the clock tree, port registers outside a window of the mean arrival get their leaves
moved (run `port_skew_probe`), which left every port register within 32 ps on the routed tree. Its
sign-off ended SIGNOFF FAIL with 25 checks passed (ir and clocks failed, electrical open on its row),
and the three misses are on the pending list. Since that run the flow has the power grid of run
`ir_margin`, a second round of the global-route repair and the clock tree's step for far registers;
no run has taken them through the flow yet.

The threshold-voltage stage (`make vt`, flow/eco_vt.tcl) changes no wire. Every LVT and RVT cell of
the kit has an SLVT twin with the same outline and pins, so the stage swaps the cells of the paths
that still miss setup at SS to SLVT, swaps the cells of paths that miss hold at FF to their slower
RVT twins where setup allows, and keeps the ECO's routed wires and their parasitics. In run
`wire_port_trial` it swapped 188 cells for setup (-18.7 to +13.1 ps at SS) and one driver for slew. Run `eco_clock_probe` showed that the ECO's route from guides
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
  items, run `wire_port_trial`).
- Port skew: every port register within 29.8, 30.8 and 32.0 ps of the mean at SS, TT and FF (run
  `wire_port_trial`), at least 23 ps inside sign-off's rule.
- Static drop within the limit on all three nets in run `eco_slew40` (`VDD` 1.445%, `VDD_CH1`
  2.361%, `VSS` 2.3993% at peak, against 2.4%); the drop maps are doc/images `ir_vdd.png` and
  `ir_vdd_ch1.png`. `VSS` misses in run `wire_port_trial` (open, below).
- Views (`make views`): GDS, LEF, Liberty at SS and FF in sessions of their own, netlist, SPEF, SDC by
  mode, UPF and both drop maps.
- The project's own checks pass on the final database of run `wire_port_trial`: reset state, scan
  shift through all 8 chains, clamps, X-propagation after a rail loss (all 180 requests answered, 94
  on channel 0 after the loss), SLVT share (14.9%) and utilization (54.8%); each fails on its bad
  input (doc/checks.rst). The clock skew and insertion check came after that run.

Open, in signoff/pending with their figures (run `wire_port_trial` unless named):

- Slew: 28 pins over the Liberty limit at SS, TT and FF (worst 358.0, 363.8 and 376.1 ps, against
  320 ps), all loads of one net in the channel 1 read buffer behind a BUFx16f repeater that the ECO's
  repair put in, 53 um across. The repair estimates its own nets from placement, and the 40% margin
  did not cover this one (run `eco_slew40` had another such net). A bound on the length or fanout of
  the nets that the ECO's repair leaves behind a repeater is the next step.
- Clock slew: one strip register at 107.8 ps at TT (at most 60) on a leaf buffer 115 um west of it.
  The clock tree step now moves registers further than 40 um from their leaf buffer, which a trial
  on that run's tree database did for this register; not yet through the flow.
- Static drop on `VSS`: 2.4063% at peak on the grid before run `ir_margin`. That run's grid, now in
  the flow, gave every rail at most 1.891% in a trial on the cells of run `eco_slew40` (its straps
  overlapped signal wires there, and it has not been routed, checked by DRC or LVS).
- Mutants: 3 and 6 are proved equivalent at the ports from reset (`make mutant-proofs`, outside CI;
  mutant 3 under the assumption that every release names a tracker entry), and 18 and 97 are open
  (runs/mutant_proofs.rst). The mutants check passes its bars with all four.
- Clock tree check (`make clock-tree-check`, run on the final database of `wire_port_trial` after
  that run): PD_CH1's registers spread up to +68.5 ps from their mean at SS (at most 55.55), on
  channel 1 leaves along the region's west edge that came out about 44 ps later routed than at the
  tree's estimate. PD_TOP (skew 79.8 ps at SS, insertion 338.6 to 418.4 ps), `hclk` and the macros
  pass; both domains together spread over 144.0 ps at SS (reported).
- `make signoff` of one commit with all of these fixes has not run yet; run `wire_port_trial` ran
  from an empty build folder on commit fedaac8.
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
