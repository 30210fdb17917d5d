First full sign-off
===================

``signoff run signoff/mtp.toml`` (every check, eight jobs, about 40 minutes) ran on the routed
database of run ``finish_strip`` with the flow of commit f1b6a50 and the configuration of commit
3295435. The verdict::

   SIGNOFF FAIL mtp (not signed off): 21 passed; failed: rtl, structure, routing, ir, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim (every run on the synthesized and the final
netlist, from four starts), size, equiv (final netlist against the synthesized one), crossings,
placement, macros, grid, power (107.4 mW on the workload's peak window), drc (the kit's deck on 114 of
567 windows, no judged marker), lvs (``VDD`` and ``VDD_CH1`` kept apart), corners, parasitics, sdc,
constrained, exceptions and goals (1.371 cycles per line, 6 cycles of latency).

========================  ===================================================================
Failed check              Figure and cause
========================  ===================================================================
slack                     setup -188.6 ps at SS in ``func`` and ``ch1off`` (1,047 endpoints);
                          hold -119.8 ps at FF; in ``shift`` hold -254.3 ps on the AHB request
                          crossing and removal -55.1 ps on ``rst_n``. No repair has run since
                          the clock tree: the ECO stage has not been run.
clocks                    port registers up to 143 ps from the mean arrival (at most 55.6 ps),
                          clock slew 130.6 ps at TT on 81 pins (at most 60 ps)
electrical                861 pins over the slew limit at SS; five scan ports without a buffer
routing                   4 M4 spacing markers at the abutting read-return and write-data
                          macros (runs/route.rst)
ir                        ``VDD`` 4.90%, at the always-on east strip, which no ``VDD`` bump
                          feeds. The feed points were those of the earlier floorplan, so
                          ``VDD_CH1`` and ``VSS`` could not be fed; with the points of this
                          floorplan (``signoff --only ir``) ``VDD_CH1`` is 2.84% and ``VSS``
                          3.03%, both at channel 1's regfile beside the keep-out. Limit 2.4%.
structure                 ``ahb_hwdata[31:24]`` unread, by design; listed under [[allow]] after
                          the run, and ``signoff --only structure`` then passed
rtl                       5,202 of 16,910 registers' next states differ from the RTL in the
                          proof, with 238 and 176 registers left without a partner; gatesim
                          passes on the same netlist, so the cause is not yet known
record                    runs/signoff.csv is not written until the figures settle
========================  ===================================================================

Each failure is a row of signoff/pending. The next work, in order: run the ECO stage (timing,
slew and hold on the routed database), feed the east strip with ``VDD`` bumps or M8 straps across the
region, leave a gap between the two macros of each column, balance the channel 1 tree, buffer the
scan ports after stitching, and find the cause of the rtl mismatch.
