Static drop: margin on every rail
=================================

Sign-off's ir check of run ``eco_slew40`` passed with little room under the specification's limit
(2.4% at the peak workload): ``VSS`` 2.3993%, ``VDD_CH1`` 2.3611%, ``VDD`` 1.4446%. The grid was
changed to bring every rail to 2.2% or less. These runs rebuild the grid on a copy of the final
database of ``eco_slew40`` and run ``signoff run signoff/mtp.toml --only ir`` on it.

Cause
-----

The worst points, from sign-off's report::

   drop/VSS 2.3993 % (at most 2.4), 16.8 mV at u_ch0/u_write_buffer/u_byte_en/u_macro (115.42, 29.328)
   drop/VDD_CH1 2.3611 % (at most 2.4), 16.5 mV at u_ch1/u_write_buffer/u_byte_en/u_macro (178.438, 57.936)

Sign-off's power puts 4.97 mW on each byte-enable regfile (its Liberty internal power), against the
0.8 mW of the specification's estimate, on a macro 8.4 um wide. The current files of the ir check
(``ir/NET.current.csv``) were turned into node voltages with each layer's sheet resistance and the
path of steepest drop was followed from each worst pin:

* ``VSS`` at the channel 0 regfile: 12.2 mV at M8 above it and 5.6 mV from M8 to the pins, through the
  one M7 strap of the net over the macro, M6 straps 5.4 um apart and their two-cut vias to M5.
* ``VDD_CH1`` at the channel 1 regfile: 8.5 mV at M8 and 7.9 mV below it, by the same path. The
  region's M8 carries ``VDD_CH1`` only on every other pair.
* ``VSS`` also read 15.7 mV at the east edge of the always-on strip and ``VDD_CH1`` 16.0 mV at the
  region's east edge below channel 1's macro column. There the regular M5 pairs end 4.8 and 5.3 um
  short of the edge, and the rows were fed along their M1 and M2 rails, which cost 1.9 and 3.6 mV.
* The rest of the ``VSS`` drop is in the M8 and M9 mesh between the bumps (M9 7.6 mV and M8 3.4 mV
  on the path to the channel 0 regfile).

The west edge of the region read at most 11 mV on ``VDD_CH1`` in this run.

Fix
---

* ``flow/bumps.tcl`` adds over each regfile one M6 strap of each net halfway between the grid's (5 of
  each net), with vias to every M5 strap of its net, and M7 straps beside the grid's pair at its
  spacing (3 a regfile), with vias to the M6 and M8 straps of their net.
* ``flow/pdn.tcl`` adds one M5 pair half a strap pitch in from the east edge of the core and of the
  region, and draws the M8 straps 2.0 um wide (the deck's maximum, M8.W.5) instead of 1.6 um.

Bumps, their assignment and ``signoff/mtp.sources.toml`` are unchanged.

=====================  ==========  ==========  ==========
Run                    VDD %       VDD_CH1 %   VSS %
=====================  ==========  ==========  ==========
``eco_slew40``         1.4446      2.3611      2.3993
``ir_trial_base``      1.4446      2.3611      2.3993
``ir_trial_local``     1.4213      2.0321      2.1460
``ir_trial_m8``        1.2504      1.7803      1.8907
=====================  ==========  ==========  ==========

``ir_trial_base`` removed the supply wiring and bumps and rebuilt them with the unchanged scripts
(same shape count on every layer), which reproduced ``eco_slew40`` exactly, so the method holds.
``ir_trial_local`` has the regfile straps and the M5 pairs, ``ir_trial_m8`` adds the wider M8 and is
the committed change. Its worst points are ``clkbuf_7_66__f_clk_regs`` (122.364, 41.04) on ``VSS``,
13.2 mV, and the regfile's read clock buffer (186.03, 69.39) on ``VDD_CH1``, 12.5 mV.

Routing cost on M2 to M7: each M5 pair takes about 8 M5 tracks over the core height (two pairs),
with M2 to M5 via stacks at every rail. Over each regfile, the M6 straps take about 60 M6 tracks for
8.4 um and the M7 straps about 30 M7 tracks for 32 um.

Not checked
-----------

The trials put the new straps over the routed signals of ``eco_slew40``, so they may overlap signal
wires. Routing, DRC and LVS of the new grid were not run, nor was the floorplan stage or ``make
check-floorplan``. The 2.0 um M8 is at the deck's width limit and gets wider via arrays to M7 and M9.
Placement, timing and power of a rebuilt layout will differ, so the figures above are estimates until
a full run measures them.
