Trial: supply fixes for the static drop, on copies of the routed layout
=======================================================================

Run ``ir_grid_trial`` changed the supply shapes of copies of the final database of run
``eco_reroute`` (commit a9d745f) by small OpenROAD scripts that are not part of the flow, then solved
each rail again with the drop-analysis scripts that sign-off wrote for that run, with the run's own
power of every instance (static, 0.7 V, the same feed-point rule). Single thread, about five
minutes a rail.

In run ``eco_reroute`` the drop failed on all three nets. The ``VDD`` worst point lay in the
always-on strip east of the region (22.0 mV). Binned by x, the strip averaged 18.8 mV and the
always-on area west of the region at most 10.5 mV, so most of it was the path across the region on
the free M8 tracks. The strip draws 3.9 mW, mostly the channel 1 port registers and their clock
leaves. The ``VSS`` and ``VDD_CH1`` worst points were the channel 1 byte-enable regfile: its pin read
21.3 mV on ``VSS`` while the cells within 10 um of it read 11.6 to 13.0 mV. The regfile is 8.4 um
wide, so exactly one core M5 strap of each net crossed its 19 M4 supply pins (19 ``VIA45`` in all).

=====  ===========================================================================  ======  ======  =======
Case   Change                                                                        VDD %   VSS %   VDD_CH1 %
=====  ===========================================================================  ======  ======  =======
base   run ``eco_reroute``                                                           3.15    3.04    2.91
A      the east bump column fed ``VDD`` in the strip, not ``VDD_CH1``                2.24            3.17
D      M5 straps every 1.08 um over both regfiles                                            2.50    2.06
W      D, with M8 straps 2.8 um wide (the deck allows 2.0 at most, M8.W.5)           2.23    2.26    1.90
W2     D, with M8 straps 2.0 um wide                                                 2.73    2.40    1.99
S      bump array 4.44 um east, a ``VSS`` M9 strap in the strip, D, M8 2.0 um        1.14    1.24    1.57
S2     S with M8 as drawn (1.6 um)                                                   1.17    1.31    1.61
S3     S2 without the regfile straps                                                 1.73    1.86    2.47
=====  ===========================================================================  ======  ======  =======

Blank cells were not solved. In case A, ``VDD_CH1`` lost its three east bumps; its region edge then
read 17.8 mV, which is why the whole array is moved in case S rather than one column taken from the
region: moved east, the two remaining ``VDD_CH1`` columns stand nearer the region's centre. In case
D the ``VSS`` worst point moved from the regfile to the strip, which had no ``VSS`` strap on M9.

What went into the flow (commit 2ee5585), case S2:

* ``flow/bumps.tcl`` places the array so that its last column stands over the always-on strip, pad
  inside the die (13 ``VDD``, 5 ``VDD_CH1``, 17 ``VSS``), and fails when no column fits there;
* ``flow/pdn.tcl`` offsets the core grid's M9 so that a ``VDD`` and ``VSS`` pair lies in the strip
  under those bumps, and its M7 by a further micron, since at the strip's west edge pdngen dropped
  the ground strap and with it the strip's ``VSS`` on M8 and M9 (PDN-0200, floating shape);
* ``flow/bumps.tcl`` draws M5 straps every 1.08 um over each regfile with the via masters that
  pdngen used for the core strap over the same pins (6 or 7 straps of each net, 19 or 18 pin vias
  each), keeping 1 um clear of the signal pin edge. A macro grid with its own stripes was tried
  first; pdngen left it empty in the region (PDN-0232, then PDN-0233) while the same grid in the
  always-on domain was built.

The floorplan stage of the packed RTL with these changes, from its log::

   [INFO FLW-0979] u_ch1/u_write_buffer/u_byte_en/u_macro: 7 M5 straps of VSS, each with 19 pin vias and 6 vias to M6.
   [INFO FLW-0979] u_ch1/u_write_buffer/u_byte_en/u_macro: 6 M5 straps of VDD_CH1, each with 18 pin vias and 5 vias to M6.
   [INFO FLW-0972] Bumps: 13 VDD, 17 VSS, 5 VDD_CH1 on a 40.0 um grid.
   [INFO FLW-0963] Supply pins: 28671 on VDD_CH1, 76981 on VDD, 0 on the wrong rail, 0 open

The trial figures are estimates on another outline and grid drawing: they read the old layout with
the supply shapes edited, not a layout built with the new grid. The wider M8 was left out because
case S2 needed none. The drop of a layout built with these changes is measured in run
``finish_packed`` (runs/full_packed.rst).
