Run: ``make signoff`` through the ECO on the build of run ``signoff_packed``
=============================================================================

Run ``signoff_packed_eco`` is ``make signoff`` in the clone and build folder of run
``signoff_packed``, with the clone moved to commit a146ea0, whose flow inputs equal those of 2e81e56.
The stage stamps are content digests, so synthesis through finishing were up to date and the run
began at the ECO. The clone moved to 94891c5 (a bench step and its record, no flow input) while the
ECO's detailed route ran, so the views, the sign-off and the project's checks are of 94891c5.

ECO
---

=====================================  ==========  ==================================================
Step                                   Time        Result
=====================================  ==========  ==================================================
Repair on extracted wires              9 min       setup -70.3 to +20.5 ps at SS, hold -10.8 to
(``flow/eco.tcl``)                                 +10.0 ps at FF; 30 slew buffers, 4 buffers, 13
                                                   resized, 48 hold buffers, two reset synchronizer
                                                   delay chains of six; 948 changed nets
Global route of the changed nets       12 min      no overflow, every net guided
(``flow/eco_route.tcl``)
Detailed route from guides             3 h 09 min  violations after each pass 45,495, 8,269, 6,111,
(``flow/eco_detail.tcl``)                          230, 18, 4, 4, 0; 1.084 m of wire; 0 antenna
                                                   violations
Final report and GDS                   13 min      119,989 cells, 15,984 um2 of standard cells;
                                                   flow slack at SS +9.55 ps setup, at FF +2.16 ps
                                                   hold
=====================================  ==========  ==================================================

The repair and global route repeat the figures of the trial in run ``eco_trial_packed`` exactly. The
detailed route took 15 minutes more than the route stage's, with the same pass pattern.

Sign-off
--------

``make signoff-full`` (``signoff run signoff/mtp.toml -j 8``) took 2 h 25 min, from 21:32 to 23:57,
and ended::

   FAIL  slack        66 of 71 items passed, 2148 s
           fail pending/setup/*: nothing fails under the pending row mtp:slack:setup/*: remove the row
           fail pending/hold/func/*: nothing fails under the pending row mtp:slack:hold/func/*: remove the row
           fail pending/hold/ch1off/*: nothing fails under the pending row mtp:slack:hold/ch1off/*: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row mtp:slack:hold/shift/*: remove the row
           fail pending/removal/shift/*: nothing fails under the pending row mtp:slack:removal/shift/*: remove the row
   OPEN  electrical   10 of 19 items passed, 2141 s
   OPEN  clocks       15 of 24 items passed, 6784 s
   PASS  ir           3 of 3 items passed, 4879 s
   PASS  routing      6 of 6 items passed, 8324 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mtp (not signed off): 24 passed; failed: slack; open: clocks, electrical, record

Every timing item passed: setup, hold, recovery, removal, gating and pulse width in ``func``,
``ch1off`` and ``shift`` at SS, TT and FF. The slack check failed only on its five pending rows,
which were written for the database before the ECO and which no miss matches now. The pending list
is read at the start of a run, so the rows could only be removed after it (commit b67b4c0). The
other 24 checks passed, among them DRC, LVS with the rails apart, grid, routing, gatesim on the
final netlist, equivalence, crossings, rtl, mutants and power (106.3 mW on the workload at TT).
Static drop passed on every rail: ``VDD`` 1.37%, ``VDD_CH1`` 2.36% and ``VSS`` 2.397%, the last
0.003 points under the bar, at channel 0's byte-enable regfile. The long checks took longer than in
run ``signoff_packed`` (routing 8,324 s against 4,862 s), since a second sign-off ran beside them
from 23:00.

A second full sign-off (run ``signoff_packed_eco_head``, ``signoff run signoff/mtp.toml --out
build/signoff_final -j 8`` at commit b67b4c0) started at 23:00 on the same database with the
corrected pending list. By 01:28 slack had passed 66 of 66 items, clocks and electrical were open on
their rows, and every other check but routing had passed (ir, sdc, constrained and exceptions
among them). Routing had not ended, so the run had no verdict when the session closed.

Before and after the ECO
------------------------

=====================================  ==========================  ==========================
Sign-off figure                        ``signoff_packed``          ``signoff_packed_eco``
=====================================  ==========================  ==========================
setup WNS at SS (``func``, ``ch1off``)  -70.3 ps, 336 endpoints     +9.5 ps
hold WNS at FF (every mode)            -10.8 ps, 41 endpoints      +2.5 ps
``shift`` removal at SS                -42.8 ps, 4 endpoints       met
slew over the Liberty limit at SS      166 pins, worst 517.8 ps    72 pins, worst 494.5 ps
port skew at SS                        89.1 ps, 291 of 3344        89.8 ps, 287 of 3344
clock slew at TT                       102.8 ps, 15 pins           102.9 ps, 15 pins
cells in the final database            119,521                     119,989
standard-cell area                     15,944 um2                  15,984 um2
=====================================  ==========================  ==========================

Not run
-------

- The views, the sign-off and the project's checks ran on the result, but ``checks-selftest`` was
  not run again after the ECO.
- runs/signoff.csv was not recorded: the clock tree change for the east strip
  (runs/cts_strip_feed.rst), committed after this run's flow inputs, moves the timing and clock
  figures, and no run has routed it.
- Port skew and clock slew are unchanged by the ECO, which does not touch the clock tree. The slew
  misses are the ones sign-off's extraction finds after the ECO's own slew repair mended the 36 it
  found.
