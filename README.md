# Sukhona-MTP

Sukhona-MTP is the CXL.mem request and response path of a Type-3 memory expander: link ingress with
HDM decode, a banked hazard tracker, two DDR5 channel schedulers with ten SRAM macros, a response unit
and an AHB-Lite register port. It is built flat in ASAP7 as one level, `mtp`, with a 900 MHz core
clock and channel 1 on a supply that the board can switch off.

![Layout](doc/images/layout.png)

The placed design of run `place_strip_11`: link logic west, channel 0 macros south-west, the shaded
PD_CH1 region with channel 1 and its macros, the keep-out beside its regfile, and the always-on strip
at the east edge (picture from `flow/layout_image.tcl`, scaled down).

The block is **not signed off**. The full design is placed and its clock tree is built at 900 MHz, with
placed timing at SS within the goal; detailed routing, GDS and the full sign-off run are in progress
(see [Status](#status)).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | after placement and repair, ideal clocks: WNS -18.7 ps, TNS -42.7 ps | `place_strip_repaired` |
| Core clock, after the clock tree | 1.111 ns | WNS -0.5 ps, TNS -0.5 ps (estimated wires, propagated clocks) | `cts_strip` |
| Hold, FF with OCV | 8 ps uncertainty | worst +2.7 ps after the tree (5,291 hold buffers) | `cts_strip` |
| Clock skew | not stated; sign-off's port-register rule | 307 ps on `clk` at SS (channel 1 tail late, doc/specification.rst) | `cts_strip` |
| Fabric clock | 2.5 ns | worst setup slack 1,143 ps after placement repair | `place_strip_repaired` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 17.1% of cells after placement repair | `place_strip_repaired` |
| Utilization | 52% | 51.9% after detailed placement | `place_strip_11` |
| Static IR drop at 1.25 times peak | 3% per rail | not yet measured | needs the routed database |
| Cells | about 50,000 planned | 103,904 after synthesis, 103,263 placed and repaired | `synth_pick_split` |
| Bench coverage | 90% | 100% of lines, 99.8% of branches | bench |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | bench |
| CI time | about 20 minutes | 20.6 minutes on a clean clone | `.ci/run` |

## Using it

You need the installed tools: the `signoff` sign-off command, OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make help` lists the targets.

| Command | What it does |
|---|---|
| `.ci/run` | what CI runs: `make ci`, the bench with coverage and mutants beside the flow through global placement, the floorplan check and `signoff --early` (about 35 minutes, most of it synthesis and placement) |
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

This commit holds the full flow to GDS and a design that is placed, clock-tree built and routing.
Closed so far:

- Specification (doc/), with the plan review, the Murphi protocol models (`make model`, both pass)
  and their findings applied.
- RTL of every unit at full size, `TRACKER_ENTRIES` = 48. The channel pick was split by the fill
  signal to shorten the fill path across the die; `make pick-equiv` proves it equal to the earlier
  form. **RTL freeze** is declared at commit 74b5b06: from now on an RTL change needs a reason from a
  report, a review or a failing test.
- Testbench: 12 runs pass under `signoff --only lock,design,bench`, with coverage (100% of lines,
  99.8% of branches) and mutants (26 of 30, 19 of 20) in CI. Every DRAM command is held to the
  documented pick order.
- Constraints for `func`, `ch1off` and `shift`; `signoff --early` passes on the globally placed
  database.
- Floorplan (core 262.8 x 202.0 um, PD_CH1 region with an 11 um always-on strip east of it), power
  grid with both rails and bumps, 8 scan chains, detailed placement in the region, placed timing
  repair (WNS -18.7 ps at SS), clock tree with macro clocks hung on the register tree, and global
  routing without overflow (28.6% of M2 to M7).
- The project's own checks pass on the placed database: reset state, scan shift through all 8
  chains, clamps (609 nets), X-propagation after a rail loss, SLVT share and utilization.
- CI passes on a clean clone in 20.6 minutes.

Open:

- Detailed routing of the 11 um strip design was still converging when this commit was made
  (6,162 violations after its third pass, runs/route.rst). GDS, the final report, the drop maps, the
  views and the full sign-off run wait for it, so no figure of `signoff` beyond the function and
  early checks exists yet.
- The ECO stage (`make eco`) is written and has not been run.
- `clk` has 307 ps of skew at SS: the tail of the channel 1 tree is late after repair and
  legalization. Timing repair absorbs it with 5,291 hold buffers.
- 1,342 buffers named under `u_ch1` stayed outside the region in the first placement; the flow now
  takes them into the domain, and the floorplan check still lists the globally placed misses
  (signoff/pending).
- The design has 103,904 cells, about twice the planned 50,000.
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
