Run signoff_core_reset: the register handshake mend as a functional ECO, and sign-off on it
==========================================================================================

``make vt`` ran at commit de40bae on the build folder of run ``signoff_handshake``. The commit brings
the slave's drain after a late not-ready and the tag that no longer restarts (run
``handshake_core_reset``), the RTL of the layout as rtl/ with flow/rtl_eco.patch taken back out, and
flow/eco_function.tcl, which the timing ECO now runs on the finished database. The copy of the RTL
had the content that the stages before the ECO were built from, so their digests held and only the
ECO and the threshold-voltage stage ran. ``make signoff SIGNOFF_RUN='... --record'`` then ran on the
same commit, with ``make resynth`` giving sign-off the synthesis of the mended RTL.

Stages
------

===========================  =========  ===================================================================
Stage                        Ended      Result
===========================  =========  ===================================================================
ECO repair                   00:29      functional ECO: 9 cells added, 25 pins moved in ``u_ahb``;
                                        before it setup -91.01 ps at SS, hold -1.83 ps at FF; no port leaf
                                        outside 44 ps (worst +33.6 ps); 1,042 buffers in 747 nets for slew,
                                        412 hold buffers, 325 new repeater nets split with 570 buffers;
                                        3,384 changed nets
ECO global route             00:34      3.7 min
ECO detailed route           01:33      from guides, 54.4 min on 12 threads, peak 46.1 GB, 0 violations
Threshold-voltage stage      01:37      before it setup -34.92 ps at SS, hold +3.75 ps at FF, 40 pins over
                                        the slew limit; 171 cells to SLVT for setup and 6 drivers for
                                        slew; after it setup +11.77 ps, 34 pins over
Final report and GDS         01:45      121,763 cells, 0 route DRC
===========================  =========  ===================================================================

The stage took 1 h 23 min. An earlier start of the ECO stage on the unchanged scripts (a stray make
call while the digests were being checked) was stopped in its detailed route; it had rewritten only
the ECO's intermediate databases, which this run wrote again.

Sign-off
--------

``make signoff`` ran from 01:45 to 03:26; the routing check was the longest at 4,940 s::

   SIGNOFF OPEN mtp (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 14 pins over; worst u_ch1/u_write_buffer/u_beat0/wire32170/A 0.3533 ns (at most 0.32)
         fail slew/func/FF: 34 pins over; worst u_ch1/u_read_buffer/_17031_/C 0.3337 ns (at most 0.32)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  goals        3 of 3 items passed

Equiv compared the final netlist with ``make resynth``'s netlist of the mended RTL, and rtl with
rtl/. Lock, clocks, ir, LVS, DRC, routing, grid, power, crossings, gatesim, mutants, coverage and
the bench passed. ``record`` wrote its figures to runs/signoff.csv, committed with this record.

=============================  ======================  ======================
Figure                         signoff_handshake       signoff_core_reset
=============================  ======================  ======================
setup slack at SS              +12.0 ps                +11.8 ps
hold slack at FF               +2.3 ps                 +2.7 ps
port skew at SS / TT / FF      30.6 / 30.5 / 31.2 ps   31.3 / 31.0 / 31.6 ps
clock slew at TT               28.1 ps                 27.6 ps
slew pins at SS / TT / FF      20 / 18 / 23            14 / 17 / 34
drop VDD / VDD_CH1 / VSS       1.206 / 1.737 / 2.144%  1.206 / 1.737 / 2.144%
cells, standard-cell area      121,754, 16,421 um2     121,763, 16,421 um2
die area (goal)                54,839 um2 (54,850)     54,839 um2 (54,850)
=============================  ======================  ======================

The outline did not move, since it follows the synthesis of the layout's RTL (108,501 cells); the
mended RTL synthesizes to 108,496 cells.

Project checks
--------------

``make -k checks`` on the final database: xreset, handshake-check (all seven parts), scan-sim,
clamp-check, xprop and vt-report passed (SLVT share 14.0%, utilization 55.0%). The clock-tree check
failed on the internal ``clk`` registers of both domains: PD_TOP up to +87.0 ps from its mean at SS
(skew 125.3 ps), PD_CH1 up to +70.7 ps (skew 107.7 ps), against 55.55 ps, within 1 ps of run
``signoff_handshake``. Both are on the pending list (doc/checks.rst, Last run).

CI: ``.ci/run`` on a clean clone of de40bae with an empty HOME passed in 23 min 27 s, beside this
sign-off.

What is left
------------

The slew misses are on a few channel 1 nets whose wires are too long for their drivers after the
split, and no step balances the internal ``clk`` registers after the route. Writes and metastable
windows other than 100 ps are outside the handshake check.
