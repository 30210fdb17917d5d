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

The block is **not signed off**. `make signoff` from a clean clone takes it through the ECO to a
routed GDS with no routing violation, and the whole `signoff` run on that database passes 22 checks;
timing, slew, clock skew, static drop and the rtl check are open, each on the pending list
(signoff/pending). The ECO fixed slew and the shift-mode removal, but its route from scratch undid
its setup and hold repair (see [Status](#status)).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | sign-off after the ECO: WNS -246.8 ps, 158 endpoints (TT +84.6 ps, FF +202.1 ps); before the ECO -134.9 ps, 364 endpoints; repair after the global route (trial, global-route parasitics): -10.4 ps | `eco_reroute`, `signoff_clean`, `grt_repair_trial` |
| Hold, SS and FF with OCV | 8 ps uncertainty | sign-off after the ECO: -45.2 ps at FF, -16.0 ps at SS in `func` and `shift`; the `shift` removal miss (-54.6 ps) is closed | `eco_reroute` |
| Fabric clock | 2.5 ns | worst setup slack 1,110 ps at SS in `func` | `signoff_clean` |
| Clock tree | sign-off's port-register rule (55.6 ps) | `clk` skew 212.8 ps at SS after the tree; port registers up to 124.8 ps from the mean after the ECO's new route (91.6 ps before) | `cts_clean`, `eco_reroute` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 15.3% of cells in the final database | `make vt-report`, `eco_reroute` |
| Utilization | 52% | 52.0% placed, 54.5% final | `place_clean`, `eco_reroute` |
| Static IR drop at 1.25 times peak | 3% per rail (2.4% at peak) | `VDD` 3.15%, `VDD_CH1` 2.91%, `VSS` 3.04% at 106.2 mW | `eco_reroute` |
| Routing | clean on M2 to M7 | 0 violations after the ECO's route (1 h 23 min, 42.9 GB); DRC deck clean; LVS passes with the two rails apart | `eco_reroute` |
| Cells | about 50,000 planned | 103,894 after synthesis, 116,983 after the ECO | `eco_reroute` |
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

The figures come from `make signoff` in a clean clone (runs/signoff_clean.rst, runs/eco_reroute.rst).
Its first pass built every stage from an empty build folder with the RTL of commit 74b5b06. Its ECO
could not route then (runs/eco_clean.rst). The same clone was brought to commit a9d745f and
`make signoff` was run again: the stages through routing were up to date, the finishing stage ran
again (one of its inputs had changed), then the ECO, the views, the full `signoff` run and the
project's checks, in one go. That `signoff` run ended SIGNOFF FAIL on one pending row that no longer
matched a miss (the `shift` removal, now closed; the row is removed), with everything else passing
or on the pending list.

Closed:

- Specification (doc/), with the plan review, the Murphi protocol models (`make model`, both pass)
  and their findings applied.
- RTL of every unit at full size, `TRACKER_ENTRIES` = 48. **RTL freeze** is declared at commit
  74b5b06: from now on an RTL change needs a reason from a report, a review or a failing test.
  One change since, for the rtl check's report: the register arrays are declared packed (commit
  bd9ebcf, runs/synth_packed_arrays.rst). The layout figures here are of the RTL of 74b5b06.
- Testbench: 12 runs pass, with coverage (100% of lines, 99.8% of branches) and mutants (26 of 30,
  19 of 20) in CI. The bench also passes on the synthesized and the final netlist (sign-off's
  gatesim).
- Flow to GDS from a clean clone, with the ECO: floorplan (core 262.8 x 202.0 um at 52%, die
  264.9 x 204.1 um, PD_CH1 region with an 11 um always-on strip east of it), both grids to M9 with
  35 bumps, 8 scan chains with a buffer at every scan port, detailed placement in the region, the
  clock tree with the channel 1 tree in its domain (doc/specification.rst, Clock tree), routing on
  M2 to M7 with no violation, the ECO (repair on the extracted routed design, then a new route from
  scratch, which fits the machine's memory), fill, GDS. The DRC deck, LVS, grid, macros, placement,
  routing, power, crossings, equivalence and structure checks pass.
- Views (`make views`): GDS, LEF, Liberty at SS and FF in sessions of their own, netlist, SPEF, SDC by
  mode, UPF and both drop maps (doc/images `ir_vdd.png`, `ir_vdd_ch1.png`).
- The project's own checks pass on the final database after the ECO: reset state, scan shift through
  all 8 chains, clamps (609 nets), X-propagation after a rail loss, SLVT share (15.3%) and
  utilization (54.5%), doc/checks.rst.
- Shift mode: the AHB crossings and `pwr_ch1_good` are bounded and cut as in the functional mode,
  and the reset synchronizers' removal checks are met with six delay buffers in front of them.

Open, in signoff/pending with their figures:

- Timing after the ECO: setup -246.8 ps at SS, hold -45.2 ps at FF, 380 slew pins. The ECO's repair
  reached +20.1 ps setup and +10.0 ps hold on the wires it was timed with, but its route from scratch
  gave one unchanged critical net 2.5 times its wire and moved the channel 1 tree
  (runs/eco_reroute.rst). The detailed router cannot keep the existing wires within the machine's
  memory (runs/eco_clean.rst). Since commit 142fc24 the route stage repairs after its global route
  (setup -124.7 to -10.4 ps, hold -38.7 to +4.6 ps on global-route parasitics), and the ECO keeps
  the route stage's guides for every net that it does not change (runs/route_repair_eco_guides.rst).
  Both have run only up to the end of their global routes.
- Clock tree: port registers of the channel 1 port in the east strip up to 124.8 ps from the mean
  arrival, clock slew 119 ps on 9 pins there; the register tree reaches the strip only across the
  region.
- Static drop over 2.4% on all three nets: the always-on east strip has no `VDD` bump, and the
  channel 1 regfile beside the keep-out is far from its bumps.
- Sign-off's rtl check (5,169 registers, 42 macro inputs): it reads the RTL's unpacked register
  arrays as memories packed into other words than synthesis made, so their bits pair wrongly.
  Declared packed (commit bd9ebcf), the arrays read with no memory, synthesis names their flops as
  the check does, and bench, coverage and mutants pass; the rtl check itself needs the full run of
  that RTL, which has not been made.
- runs/signoff.csv is not recorded yet, since the figures move with the two changes above.
- The design has 103,894 cells after synthesis, about twice the planned 50,000.
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
