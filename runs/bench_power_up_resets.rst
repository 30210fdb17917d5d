Run bench_power_up_resets: core resets inside a channel 1 power-up
==================================================================

Commit 50f3be3 adds a step to ``test=resets`` and runs the reset check (``make xreset``) in CI. This
record gives what was run on that commit and what each run showed.

The step
--------

A core reset sets ``CH1_CTRL.enable`` to 1, so channel 1 powers up again as soon as the reset ends
(the interface, Channel 1 power). The step (``resets_in_power_up`` in ``tb/mtp_tb.sv``) first measures
a power-up from OFF: the ``clk`` edges from the first falling edge that sees ``pwr_ch1_good`` high to
the first that sees ``ch1_reset`` low. It then runs 23 trials. Each starts a power-up with an 8-cycle
core reset, waits until ``pwr_ch1_good`` is high and then 0 to 22 more edges, cuts the power-up with a
second 8-cycle core reset, and measures the power-up that follows. Offsets 0 to 22 reach every edge of
the ramp, from power-good rising to two edges after ``ch1_reset`` falls. A trial fails when its
power-up takes another number of edges than the one from OFF. The bench's standing rule, that
``ch1_reset`` falls no sooner than 16 cycles after ``pwr_ch1_good`` rises, still applies to every
power-up. After the trials the step programs the ranges and runs 100 requests of traffic on both
channels.

Bench (Verilator, the sign-off bench's build options, ``+test=resets +seed=7``)
-------------------------------------------------------------------------------

======================================================  ==========================================
RTL                                                     Result
======================================================  ==========================================
``rtl/`` at 50f3be3                                     20 edges from OFF; all 23 trials 20 edges;
                                                        BENCH PASS
``rtl/`` with line 96 of ``rtl/mtp_ch1_power.sv``       20 edges from OFF; offsets 0 to 2 and 19 to
(``count_q <= '0;`` in the reset branch) removed        22 take 20 edges, offsets 3 to 18 take 19
                                                        down to 4 edges (16 trials missed, 12 of
                                                        them also under the 16-cycle rule);
                                                        BENCH FAIL 28 errors
======================================================  ==========================================

With that line removed, a core reset inside the ramp leaves the ramp counter at its count, and the
next power-up counts on from it: ``ch1_reset`` falls early and, from a count of 16, channel 1's
controller reset is never released. The Verilator build starts every register at zero, so the
counter is zero at the first power-up and only a core reset inside a ramp shows the fault.

Reset check
-----------

``scripts/check_xreset.py`` (registers start unknown in Icarus Verilog) on ``rtl/``: XRESET PASS,
``ch1_reset`` fell at 58,000 ps. With ``--replace`` holding the same faulty ``mtp_ch1_power.sv``: the
counter stays unknown through the reset, channel 1 never leaves reset, and the check ends with
``channel 1 never left reset, so its clamped outputs were not seen open`` and XRESET FAIL.

Sign-off's gatesim on the synthesized netlist
---------------------------------------------

``make resynth`` at 50f3be3, then ``signoff run signoff/mtp.toml --only gatesim`` (3 jobs): 12 of 13
items passed, every run on the synthesized netlist from three random starts and from all ones. The
four ``test=resets`` runs each show 23 trials of 20 edges. The item of the final netlist ended in
error, because this checkout holds no final database (``6_final.odb``); the new step has not been
run on the final netlist.

CI
--

``.ci/run`` on a clean clone of 50f3be3 with an empty HOME: XRESET PASS, all seven handshake parts
pass, bench 16 of 16 items, coverage 100% of lines (1,241) and 99.825% of branches (570 of 571),
mutants 27 of 30 and 19 of 20 with survivors 3, 6, 18 and 98 as before, and the flow part
(floorplan check, placement, sdc, constrained and exceptions) passes. It took 25 min 52 s; the
synthesis and the gatesim run above ran beside its first 8 minutes.
