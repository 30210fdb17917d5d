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

The block is **not signed off**. `make signoff` from a clean clone takes it to a routed GDS with no
routing violation, and the whole `signoff` run on that database ends with 21 checks passing and every
miss on the pending list (signoff/pending), except that the ECO stage, which repairs timing on the
routed design, runs out of the machine's memory in its routing (see [Status](#status)).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | routed, sign-off, before the ECO: WNS -134.9 ps, 364 endpoints; the ECO's repair reached +4.0 ps before extraction but could not be routed; after placement: +1.1 ps | `signoff_clean`, `eco_clean_third`, `place_clean` |
| Hold, SS and FF with OCV | 8 ps uncertainty | routed, sign-off, before the ECO: -34.9 ps at FF in `func` and `shift`; removal in `shift` -54.6 ps at SS | `signoff_clean`, `signoff_clean_shift` |
| Fabric clock | 2.5 ns | worst setup slack 1,110 ps at SS in `func` | `signoff_clean` |
| Clock tree | sign-off's port-register rule (55.6 ps) | `clk` skew 212.8 ps at SS after the tree; port registers up to 91.6 ps from the mean | `cts_clean`, `signoff_clean` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 15.4% of cells in the final database | `make vt-report`, `finish_clean` |
| Utilization | 52% | 52.0% placed, 54.3% final | `place_clean`, `finish_clean` |
| Static IR drop at 1.25 times peak | 3% per rail (2.4% at peak) | `VDD` 3.10%, `VDD_CH1` 2.91%, `VSS` 3.04% at 106.0 mW | `signoff_clean` |
| Routing | clean on M2 to M7 | 0 violations; DRC deck clean; LVS passes with the two rails apart | `route_clean`, `signoff_clean` |
| Cells | about 50,000 planned | 103,894 after synthesis, 115,489 routed | `signoff_clean`, `finish_clean` |
| Bench coverage | 90% | 100% of lines, 99.8% of branches | bench |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | bench |
| CI time | about 20 minutes | 25 minutes on a clean clone | `.ci/run` |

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

The figures come from `make signoff` in a clean clone (runs/signoff_clean.rst): the RTL of commit
74b5b06, the flow of commits 5f9ae3d to 95f24dd through the final report, and the configuration of
commit 4384c7a. The ECO stage stopped three times for memory, so the views, the sign-off run and the
checks were started by hand on the finished database with the same targets that `make signoff` runs
after a failed ECO; `make signoff` itself now carries on that way and fails at the end.

Closed:

- Specification (doc/), with the plan review, the Murphi protocol models (`make model`, both pass)
  and their findings applied.
- RTL of every unit at full size, `TRACKER_ENTRIES` = 48. **RTL freeze** is declared at commit
  74b5b06: from now on an RTL change needs a reason from a report, a review or a failing test.
- Testbench: 12 runs pass, with coverage (100% of lines, 99.8% of branches) and mutants (26 of 30,
  19 of 20) in CI. The bench also passes on the synthesized and the final netlist (sign-off's
  gatesim).
- Flow to GDS from a clean clone: floorplan (core 262.8 x 202.0 um at 52%, die 264.9 x 204.1 um,
  PD_CH1 region with an 11 um always-on strip east of it), both grids to M9 with 35 bumps, 8 scan
  chains with a buffer at every scan port, detailed placement in the region, the clock tree with
  the channel 1 tree in its domain (doc/specification.rst, Clock tree), routing on M2 to M7 with no
  violation, fill, GDS. The DRC deck, LVS, grid, macros, placement, routing, power, crossings,
  equivalence and structure checks pass.
- Views (`make views`): GDS, LEF, Liberty at SS and FF in sessions of their own, netlist, SPEF, SDC by
  mode, UPF and both drop maps (doc/images `ir_vdd.png`, `ir_vdd_ch1.png`).
- The project's own checks pass on the final database: reset state, scan shift through all 8 chains,
  clamps (609 nets), X-propagation after a rail loss, SLVT share and utilization.
- Shift-mode constraints: the AHB crossings (-254 ps of hold before) and `pwr_ch1_good` are bounded
  and cut as in the functional mode.

Open, in signoff/pending with their figures:

- ECO: its repair works (setup +4.0 ps, hold +10.0 ps before extraction), but its detailed routing
  needs more than the machine's 47 GB, in one session or two (runs/eco_clean.rst). Until it routes,
  the routed design has had no timing or slew repair since the tree: setup -134.9 ps, hold
  -34.9 ps, 1,683 slew pins, and the removal miss in `shift` that its delay chains address.
- Clock tree: port registers of the channel 1 port in the east strip up to 91.6 ps from the mean
  arrival, clock slew 117 ps on 10 pins there; the register tree reaches the strip only across the
  region.
- Static drop over 2.4% on all three nets: the always-on east strip has no `VDD` bump, and the
  channel 1 regfile beside the keep-out is far from its bumps.
- Sign-off's rtl check pairs registers by name and finds no partner for some of channel 0's
  (named after parent-level aliases on its RTL side), while gatesim and equiv pass; whether its 56
  remaining differences are more than that is not settled.
- runs/signoff.csv is not recorded yet, since the figures move once the ECO routes.
- The design has 103,894 cells after synthesis, about twice the planned 50,000.
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
