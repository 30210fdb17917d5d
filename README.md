# Sukhona-MTP

Sukhona-MTP is the CXL.mem request and response path of a Type-3 memory expander: link ingress with
HDM decode, a banked hazard tracker, two DDR5 channel schedulers with ten SRAM macros, a response unit
and an AHB-Lite register port. It is built flat in ASAP7 as one level, `mtp`, with a 900 MHz core
clock and channel 1 on a supply that the board can switch off.

![Layout](doc/images/layout.png)

The placed design of run `place_clean`: link logic west, channel 0 macros south-west, the shaded
PD_CH1 region with channel 1 and its macros, the keep-out beside its regfile, and the always-on strip
at the east edge (picture from `flow/layout_image.tcl`, scaled down; the routed database of run
`signoff_core_reset` is doc/images/layout_final.png).

The block is **not signed off**. `make signoff` takes the RTL through the timing ECO and the
threshold-voltage ECO to a routed GDS with no routing violation, the views, a full `signoff` run and
the project's checks. In the latest run (`signoff_core_reset`, commit de40bae: the timing ECO and
the threshold-voltage stage again on the finished database of run `signoff_handshake`, with the
register handshake mend after a short core reset as a functional ECO) every timing item passes in
every mode at both corners (setup +11.8 ps at SS, hold +2.7 ps at FF, the shift mode with `scan_en`
timed), every port register lies within 31.6 ps of the mean clock arrival, clock slew is at most
27.6 ps, static drop is at most 2.144% on all three rails, the die area goal is met (54,839 um2
against 54,850), and LVS, DRC, routing, grid, power, crossings, gate-level simulation, equivalence
with the mended RTL, mutants and the rtl check pass. Its verdict is SIGNOFF OPEN with 27 checks
passed: the electrical check is open on 14, 17 and 34 slew pins at SS, TT and FF in channel 1's
buffers, which is on the pending list (signoff/pending) with its figures, as is the spread of the
internal `clk` registers of both domains in the project's clock-tree check. See [Status](#status).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, each with its commit). Timing
figures rest on the typical-only SRAM timing and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with OCV | 1.111 ns | met: +11.8 ps at SS in `func` and `ch1off` after both ECO stages (sign-off; -34.9 ps after the timing ECO alone and -91.0 ps on the finished database, flow's figures) | `signoff_core_reset` |
| Hold, SS and FF with OCV | 8 ps uncertainty | met in every mode at both corners after both ECO stages: worst +2.7 ps at FF, +24.8 ps at SS (sign-off) | `signoff_core_reset` |
| Scan shift, both clocks at 10 ns | timed in sign-off | met, with `scan_en` free and its 2,000 ps budget: worst shift setup +876 ps at SS, hold +2.7 ps at FF (sign-off's worst over the shift mode) | `signoff_core_reset` |
| Fabric clock | 2.5 ns | worst setup slack 1,110 ps at SS in `func` | `signoff_clean` |
| Clock tree | sign-off's port-register rule (55.6 ps), clock slew 60 ps at TT | port registers within 31.3, 31.0 and 31.6 ps of the mean at SS, TT and FF; clock slew at most 27.6 ps at TT | `signoff_core_reset` |
| Throughput | at most 2.0 cycles per line | 1.371 cycles per line | bench `test=workload` |
| Throughput with repeated lines | reported | 2.166 cycles per line | bench `test=workload` |
| Request to DRAM command | at most 7 cycles | 6 cycles | bench `test=latency` |
| SLVT share | at most 32% | 14.0% of logic cells in the final database | `make vt-report`, `signoff_core_reset` |
| Utilization | 52% (+- 3%) | 52.0% at the floorplan and after placement; 55.0%, within the target in the final database by `make vt-report` (taps counted; sign-off reads 54.98% without taps) | `signoff_core_reset` |
| Static IR drop at 1.25 times peak | 3% per rail (2.4% at peak) | `VDD` 1.206%, `VDD_CH1` 1.737%, `VSS` 2.144% (at a channel 1 regfile's clock driver), on the grid of run `ir_margin` | `signoff_core_reset` |
| Routing | clean on M2 to M7 | 0 violations after the ECO's detailed route from guides (54 min on 12 threads); sign-off's routing check (0 opens, shorts and rule violations), DRC deck clean, LVS passes with the two rails apart | `signoff_core_reset` |
| Slew | Liberty limit, 320 ps | **missed**: 14 pins at SS, 17 at TT and 34 at FF, all in channel 1's write and read buffers (worst 353.3 ps at SS, 333.7 ps at FF) | `signoff_core_reset` |
| Cells | at most 216,000 | 107,518 placed, 121,763 final | `signoff_core_reset` |
| Die area | at most 54,850 um2 | 54,839 um2, met (266.544 x 205.740 um, outline at 52% of the synthesized area of the layout's RTL, 108,501 cells; the mended RTL synthesizes to 108,496) | `signoff_core_reset` |
| Bench coverage | 90% | 100% of lines, 99.8% of branches (sign-off's coverage check) | `signoff_core_reset` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `signoff_core_reset` |
| CI time | about 20 minutes | 25 min 52 s on a clean clone of commit 50f3be3 with an empty HOME, beside a synthesis and a gatesim run for its first 8 minutes (23 min 27 s at commit de40bae) | `.ci/run` |

## Using it

You need the installed tools: the `signoff` sign-off command, OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make help` lists the targets.

| Command | What it does |
|---|---|
| `.ci/run` | what CI runs: `make ci`, the reference model's vectors, the reset check, the register handshake check and the bench with coverage and mutants beside the flow through global placement and its legalization after the domain step (`make place-legal`), then the floorplan check and `signoff --early` on that database (about 20 minutes on a clean clone, most of it synthesis and placement) |
| `make bench` | `signoff` lock, design and bench checks on the RTL |
| `make model` | the Murphi protocol models (outside CI, needs the `rumur` package) |
| `make synth floorplan place cts grt route finish eco vt` | the flow stage by stage, into build/flow; each stage reruns when the content of its inputs changes (`make eco-grt` stops the ECO before its detailed route) |
| `make check-floorplan early` | the floorplan and scan targets, and `signoff --early` on the placed database |
| `make checks` | the project's own checks (doc/checks.rst): reset state and the register handshake on the RTL, and the netlist checks on the newest database |
| `make pick-equiv` | the proof that the rewritten channel pick equals its earlier form |
| `make resynth` | synthesis of rtl/ as it stands, into build/resynth: the netlist that sign-off's equiv check compares the layout with, since the layout carries the last RTL change as a functional ECO |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC by mode, UPF and the IR maps, into build/views |
| `make signoff` | every stage to GDS with both ECO stages, the views, the full `signoff` run and the project's checks (about 3 h 20 min to the GDS and 1 h 30 min after it on 15 cores) |

The documents are in doc/: the specification, the interface, the microarchitecture, the protocol
model, the design review, the integration notes and the checks.

## Status

The latest run is `signoff_core_reset` (runs/signoff_core_reset.rst): `make vt` at commit de40bae
reran the timing ECO, now with the functional ECO below, and the threshold-voltage stage on the
finished database of run `signoff_handshake` (1 h 23 min), then `make signoff --record` ran on the
same commit. The stages before the ECO were kept: their inputs, the RTL of the layout included, did
not change.

The register port pairs each answer with its request from synchronized signals. Each request to the
core carries a one-bit tag, which changes only when the slave takes a transfer for the core. The
register block returns it as the answer's tag, which changes a core period before the acknowledge
rises and crosses through its own synchronizer, and the slave takes an answer only when the
synchronized acknowledge and tag both show its own request. After a core reset the core stays not
ready until the request falls, and the slave takes that readiness in place of the reset state. When
the slave drops a request without its answer, at a fabric reset or when it sees the core not ready,
it raises no request before the tenth `hclk` edge after `hresetn` rises or the seventh after the
last edge at which it saw the core not ready, so the answer to the dropped request has passed first,
and the core serves each request once (commit de40bae, run `handshake_core_reset`). Before that, a
request that the slave dropped on a late not-ready after a short core reset could be answered later,
and that answer was taken with OKAY for the next read, another register's value. An access taken up
to 30 ns after `rst_n` rises may still end with ERROR (the interface's Resets table). The answer
registers have no reset and are loaded only for a new request.

The layout carries that mend as a functional ECO. The flow synthesizes rtl/ with flow/rtl_eco.patch
taken back out (the RTL of the layout of run `signoff_handshake`), and flow/eco_function.tcl, run by
the timing ECO on the finished database, changes the drain, tag and address logic of the slave in
gates (9 cells added, 25 pins moved). `make resynth` synthesizes the mended RTL, and sign-off's equiv
check compares the final netlist with it; its rtl check compares that netlist with rtl/. A rail-loss clean-up of n writes adds n + 1 to ERR_COUNT (run
`bench_register_faults`). The shift mode leaves `scan_en` free with its port budget, so its paths to
the scan enables are timed in sign-off.

The threshold-voltage stage (`make vt`, flow/eco_vt.tcl) changes no wire. Every LVT and RVT cell of
the kit has an SLVT twin with the same outline and pins, so the stage swaps the cells of the paths
that still miss setup at SS to SLVT, swaps the cells of paths that miss hold at FF to their slower
RVT twins where setup allows, and keeps the ECO's routed wires and their parasitics. In run
`signoff_core_reset` it swapped 171 cells for setup (-34.9 to +11.8 ps at SS) and 6 drivers for slew.

Closed:

- Specification (doc/), with the plan review, the Murphi protocol models (`make model`, both pass)
  and their findings applied.
- RTL of every unit at full size, `TRACKER_ENTRIES` = 48. **RTL freeze** is declared at commit
  74b5b06: from now on an RTL change needs a reason from a report, a review or a failing test. Three
  changes since: the register arrays are declared packed for the rtl check's report (commit bd9ebcf,
  runs/synth_packed_arrays.rst), the register handshake and clean-up count repair above, for
  failing tests (commit 50e659d, run `bench_register_faults`), the synchronized answer tag and
  the drain after a fabric reset, for the failing handshake check (commit abf9022, run
  `handshake_left_over`), and the drain after a late not-ready with a tag that no longer restarts,
  for the same check with core resets (commit de40bae, run `handshake_core_reset`).
- Testbench: 12 runs pass, every accepted request held to 227 counted cycles from acceptance to
  answer (run `bench_wait_limit`), with an AHB-Lite monitor in every run, 49 fabric-reset and 148
  core-reset trials around register reads, rail losses with 1 to 8 held writes (run
  `bench_register_faults`), and core resets at each of 23 edges of a channel 1 power-up, each
  followed by a power-up as long as one from OFF (run `bench_power_up_resets`). Bench, coverage
  (100% of lines, 99.8% of branches), mutants (27 of 30, 19 of 20) and gatesim (24 of 24 items, on
  the synthesized and the final netlist) pass in the sign-off of run `signoff_core_reset`. With the
  power-up step, bench, coverage and mutants pass with the same figures in CI, and gatesim passes on
  the synthesized netlist; the final netlist has not been simulated with that step.
- Register handshake check (`make handshake-check`, in CI): the answer word never changed within
  1,111 ps of an `hclk` edge at which the slave could take it, the request word never within
  1,111 ps of a `clk` edge at which the core captured it, no answer was taken on a left-over
  acknowledge and no read ended OKAY with another value, over 834 reset trials around single reads
  and, in six burst parts, 2,880 short fabric resets and 3,840 short core resets over runs of
  back-to-back reads, at four clock period pairs within 2% of the rated ones and with the crossings
  delayed up to their bounds; closest answer change 5,103 ps before a taking edge, latest ERROR
  without a reset that held or met it 18.8 ns after `rst_n` rose (bound 30 ns). The slave before the
  mend fails three burst parts (16 OKAY reads of another register, 307 answers taken on a left-over
  acknowledge; run `handshake_core_reset`).
- Flow to GDS: floorplan (core 264.384 x 203.580 um at 52%, die 266.544 x 205.740 um, PD_CH1 region
  with an 11 um always-on strip east of it), both grids to M9 with the bump array over the strip
  (13 `VDD`, 17 `VSS` and 5 `VDD_CH1` bumps) and M5, M6 and M7 straps over the byte-enable regfiles,
  8 scan chains with a buffer at every scan port, detailed placement in the region, the clock tree
  with the channel 1 tree in its domain (doc/specification.rst, Clock tree), two rounds of repair on
  global routes, routing on M2 to M7 with no violation, fill, GDS, the timing ECO on the routed
  database (flow/eco.tcl, eco_route.tcl and eco_detail.tcl: repair on the extracted wires, split of
  new repeater nets, global route of the changed nets, detailed route from guides with no violation)
  with the functional ECO of the register handshake mend (flow/eco_function.tcl, equivalent to the
  mended RTL in sign-off's equiv and rtl checks), and the threshold-voltage ECO after it.
- Setup and hold in `func`, `ch1off` and `shift` at SS and FF, the shift mode with `scan_en` timed
  (sign-off's slack check, 66 of 66 items, run `signoff_core_reset`).
- Clock tree: port registers within 31.3, 31.0 and 31.6 ps of the mean at SS, TT and FF, and clock
  slew at most 27.6 ps at TT (sign-off's clocks check, 24 of 24 items, run `signoff_core_reset`).
- Static drop on all three rails within the limit on the grid of run `ir_margin`: `VDD` 1.206%,
  `VDD_CH1` 1.737%, `VSS` 2.144% at peak, against 2.4% (run `signoff_core_reset`).
- Die area: 54,839 um2 against the specification's 54,850 (goals check, run `signoff_core_reset`).
- Views (`make views`): GDS, LEF, Liberty at SS and FF in sessions of their own, netlist, SPEF, SDC by
  mode, UPF and the drop maps of `VDD` and `VDD_CH1` from the flow's own analysis (doc/images
  `ir_vdd.png` and `ir_vdd_ch1.png`, run `signoff_core_reset`).
- The project's own checks on the final database of run `signoff_core_reset`: reset state, the
  register handshake (all seven parts), scan shift through all 8 chains, clamps, X-propagation after a rail loss, the
  SLVT share (14.0%) and the utilization (55.0%) pass; each fails on its bad input (doc/checks.rst).
  The clock-tree check fails (open, below).

Open, in signoff/pending with their figures (run `signoff_core_reset`); the list holds these three
rows and nothing else:

- Slew (`mtp:electrical:slew/*`): 14 pins over the Liberty limit of 320 ps at SS, 17 at TT and 34 at
  FF, all in channel 1's write and read buffers (worst 353.3 ps at SS on a wire buffer in the write
  buffer, 333.7 ps at FF on a read-buffer gate; 20, 18 and 23 in run `signoff_handshake`). The ECO
  splits each new repeater net into groups of at most 12 loads (325 nets in this run), and the flow
  still counted 40 pins over after the ECO's route and 34 after the threshold-voltage stage's driver
  swaps: a few nets have more wire than their drivers can take.
- Clock tree check (`make clock-tree-check`, rows `check_clock_tree.PD_TOP_registers` and
  `check_clock_tree.PD_CH1_registers`): the `clk` registers spread up to +87.0, +79.0 and +72.6 ps
  from their mean at SS, TT and FF in PD_TOP (skew 125.3 ps at SS) and up to +70.7, +64.1 and
  +60.1 ps in PD_CH1 (skew 107.7 ps), against 55.55 ps. In run `signoff_closure` PD_TOP passed and
  PD_CH1 reached +91.3 ps. No step balances the internal registers after the route; sign-off's
  port-register rule passes. `hclk` and the macros pass.
- Mutants: 3 and 6 are proved equivalent at the ports from reset (`make mutant-proofs`, outside CI;
  mutant 3 under the assumption that every release names a tracker entry), and 18 and 98 are open
  (runs/mutant_proofs.rst, where 98 is numbered 97 from before the register repair). The mutants
  check passes its bars with all four.
- Weaknesses found while the interface notes were rewritten, not yet mended: the `ch1_reset` row says
  it is high whenever channel 1 is not on, while it stays low through GOING_OFF until OFF; the
  reference model logs an unsupported opcode ahead of a decode miss, while the RTL and the
  specification log the decode miss; CH1_STATUS[15:8] is said to saturate at 255, which the RTL does
  not do (the count cannot pass 81).
- `signoff` is the project's sign-off command and a required tool. Nothing is signed off.
