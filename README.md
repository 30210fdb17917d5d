# Sukhona-MTP

Sukhona-MTP is the CXL.mem request and response path of a Type-3 memory expander: link ingress with
HDM decode, a banked hazard tracker, two DDR5 channel schedulers with ten SRAM macros, a response unit
and an AHB-Lite register port. It is built flat in ASAP7 as one level, `mtp`, with a 900 MHz core
clock and channel 1 on a supply that the board can switch off.

![Layout](doc/images/layout.png)

The placed design of run `place_strip_11`: link logic west, channel 0 macros south-west, the shaded
PD_CH1 region with channel 1 and its macros, the keep-out beside its regfile, and the always-on strip
at the east edge (picture from `flow/layout_image.tcl`, scaled down).

The block is **not signed off**. The full design runs to GDS and through the whole `signoff` run,
which ends SIGNOFF FAIL: 21 checks pass (DRC, LVS, gate-level simulation, equivalence, crossings
among them) and eight fail, each listed with its figure in signoff/pending (see [Status](#status)).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | routed, sign-off: WNS -188.6 ps, 1,047 endpoints (no repair since the tree); after placement and repair: WNS -18.7 ps | `signoff_first`, `place_strip_repaired` |
| Hold, SS and FF with OCV | 8 ps uncertainty | routed, sign-off: -119.8 ps at FF in `func`, -254.3 ps in `shift` | `signoff_first` |
| Fabric clock | 2.5 ns | worst setup slack 1,143 ps after placement repair | `place_strip_repaired` |
| Clock tree | sign-off's port-register rule (55.6 ps) | `clk` skew 307 ps at SS; port registers up to 143 ps from the mean | `cts_strip`, `signoff_first` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 15.2% of cells in the final database | `make vt-report`, `finish_strip` |
| Utilization | 52% | 51.9% placed, 54.6% final | `place_strip_11`, `finish_strip` |
| Static IR drop at 1.25 times peak | 3% per rail (2.4% at peak) | `VDD` 4.90%, `VDD_CH1` 2.84%, `VSS` 3.03% at 107.4 mW | `signoff_first` and `signoff --only ir` |
| Routing | clean on M2 to M7 | 4 M4 spacing markers; DRC deck clean; LVS passes with the two rails apart | `route_strip`, `signoff_first` |
| Cells | about 50,000 planned | 103,904 after synthesis, 117,263 routed | `synth_pick_split`, `finish_strip` |
| Bench coverage | 90% | 100% of lines, 99.8% of branches | bench |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | bench |
| CI time | about 20 minutes | 20.6 minutes on a clean clone | `.ci/run` |

## Using it

You need the installed tools: the `signoff` sign-off command, OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make help` lists the targets.

| Command | What it does |
|---|---|
| `.ci/run` | what CI runs: `make ci`, the bench with coverage and mutants beside the flow through global placement, the floorplan check and `signoff --early` (21 minutes on a clean clone, most of it synthesis and placement) |
| `make bench` | `signoff` lock, design and bench checks on the RTL |
| `make model` | the Murphi protocol models (outside CI, needs the `rumur` package) |
| `make synth floorplan place cts route finish eco` | the flow stage by stage, into build/flow; each stage reruns when the content of its inputs changes |
| `make check-floorplan early` | the floorplan and scan targets, and `signoff --early` on the placed database |
| `make checks` | the project's own netlist checks (doc/checks.rst) |
| `make pick-equiv` | the proof that the rewritten channel pick equals its earlier form |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC by mode, UPF and the IR maps, into build/views |
| `make signoff` | every stage to GDS with the ECO, the views, the full `signoff` run and the project's checks (hours) |

The documents are in doc/: the specification, the interface, the microarchitecture, the protocol
model, the design review, the integration notes and the checks.

## Status

The figures come from the runs of commits 74b5b06 (RTL) to 3295435 (flow and sign-off
configuration); runs/ says which stage ran at which commit. The stages after global placement of the
11 um strip floorplan were started by hand with the same settings as the make targets, so that the
first placement's stamps were not disturbed.

Closed:

- Specification (doc/), with the plan review, the Murphi protocol models (`make model`, both pass)
  and their findings applied.
- RTL of every unit at full size, `TRACKER_ENTRIES` = 48. The channel pick was split by the fill
  signal to shorten the fill path across the die; `make pick-equiv` proves it equal to the earlier
  form. **RTL freeze** is declared at commit 74b5b06: from now on an RTL change needs a reason from a
  report, a review or a failing test.
- Testbench: 12 runs pass, with coverage (100% of lines, 99.8% of branches) and mutants (26 of 30,
  19 of 20) in CI. Every DRAM command is held to the documented pick order. The bench also passes on
  the synthesized and the final netlist (sign-off's gatesim).
- Constraints for `func`, `ch1off` and `shift`; sign-off's sdc, constrained, exceptions, crossings
  and corners checks pass on the routed design.
- Flow to GDS: floorplan (core 262.8 x 202.0 um at 52%, PD_CH1 region with an 11 um always-on
  strip east of it), both grids to M9 with 35 bumps, 8 scan chains, detailed placement in the region,
  placed timing repair (WNS -18.7 ps at SS with ideal clocks), clock tree with the macro clocks hung
  on the register tree, routing on M2 to M7 with 4 markers left, fill, GDS. The DRC deck, LVS, grid,
  macros and placement checks pass.
- The project's own checks pass on the final database: reset state, scan shift through all 8
  chains, clamps (609 nets), X-propagation after a rail loss, SLVT share and utilization.
- Drop maps of both rails from the flow's own analysis are in doc/images (`ir_vdd.png`,
  `ir_vdd_ch1.png`).
- CI passes on a clean clone in 20.6 minutes.

Open, in signoff/pending with their figures (runs/signoff_first.rst):

- Timing: setup -188.6 ps and hold -119.8 ps on the routed design, because no repair has run since
  the clock tree. The ECO stage (`make eco`) stopped in its timing repair on its first run
  (RSZ-0074, runs/eco_first.rst).
- Clock tree: 307 ps of skew on `clk`, the channel 1 tree's tail late; port registers up to 143 ps
  from the mean arrival; clock and data slews over the limits in channel 1.
- Static drop over 2.4% on all three nets: the always-on east strip has no `VDD` bump, and the
  channel 1 regfile beside the keep-out is far from its bumps.
- 4 routing markers where the two macros of a column abut.
- Sign-off's rtl check finds register next states that differ from the RTL, while gatesim and
  equiv pass; the cause is not known yet.
- `make views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, UPF, IR maps) was run step by
  step by hand on this database, each Liberty view in a session of its own (2,040 pins a view); the
  target itself waits for the ECO stage and has not run.
- The design has 103,904 cells after synthesis, about twice the planned 50,000.
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
