Run wire_model: the flow's wire estimates against the extracted wires
=======================================================================

The placement repair, the repair on global routes and the timing ECO all judge wires that are not yet
routed. They used the platform's layer values (``setRC.tcl``), and the ECO's routed slews came out at
least 1.43 times its estimate (run ``eco_slew40``). This run measures both estimates of the last full
run against the extraction of its routed database, fits the layer values to the extraction, and
derives the slew margins that the remaining spread calls for. The fitted values are in
``flow/wire_rc.tcl``, which ``flow/config.mk`` gives to every stage.

What was run
------------

Every session ran OpenROAD 26Q2 on 4 threads, with probe scripts that are not in the repository.

1. The routed database before the ECO (``6_final_routed.odb`` of the last full run) was extracted as
   sign-off extracts it: ``read_db``, the cut resistances of the platform on the vias,
   ``define_process_corner -ext_model_index 0 X``, ``extract_parasitics -ext_model_file
   rcx_patterns.rules``, ``write_spef`` (45 s, 0.7 GB)::

      [INFO RCX-0045] Extract 119357 nets, 1244937 rsegs, 1244937 caps, 1861734 ccs

   The SPEF equals the ECO's own extraction of that database (``7_eco_before.spef``) apart from its
   date line. Read onto the global-routed netlist at SS, it gives setup WNS -64.25 ps, as the ECO's
   ``FLW-1001`` line did.
2. The global-routed database (``5_1_grt.odb``, with its guides) was read with the SS Liberty files of
   ``SLOW_LIB_FILES`` and ``5_1_grt.sdc``, clocks propagated and the clock wires modelled on M5 as
   ``flow/clocks.tcl`` does. Each model was sourced, then ``estimate_parasitics -global_routing
   -spef_file`` and ``estimate_parasitics -placement -spef_file`` wrote one SPEF each, and the
   slew at every load and the arrival difference from driver to load (wire delay, worse of rise and
   fall) were read for the sampled nets. The extracted SPEF was then read in the same session for the
   same figures, so estimate and extraction share one netlist.
3. Routed length per layer and via count per net came from a DEF of the routed database, guide
   length per layer from the guides of the global-routed one (long side less one 0.57 um gcell).
   The estimator's own length per layer and via count came from one estimate per layer and per via
   layer with unit C or R on that layer and none elsewhere.

The sample holds the 6,439 signal nets with more than 50 um of routed wire and 1,000 random shorter
ones (6,173 of them have guides, 5,321 of those are over 50 um), and the 2,321 clock nets. Delay and
slew figures are over the 70,256 loads of the signal nets over 50 um and the 20,992 clock loads.

Length and resistance per layer
-------------------------------

On the signal sample the global router's guides hold 97.5% of the routed length, and per net the
median is 98.8% (5% to 95%: 0.89 to 1.01), so detours are small. The error is in the layer split:
the estimator lays every pin stub on M2, which holds 1.7 times its routed length, and it lays about
0.71 of the routed vias.

======  ==========  ==========  ==========  ================================  ============================
Layer   routed um   guide um    estimator   R ohm/um: kit, routed fit, new    C fF/um: kit, routed fit, new
======  ==========  ==========  ==========  ================================  ============================
M2      63,967      80,002      106,940     46.2, 30.1, 38.8                  0.185, 0.174, 0.147
M3      122,585     115,717     115,773     36.3, 31.4, 42.7                  0.154, 0.169, 0.173
M4      98,796      81,294      81,486      20.3, 17.6, 23.1                  0.189, 0.198, 0.202
M5      77,666      75,667      75,774      19.3, 18.5, 21.4                  0.172, 0.163, 0.160
M6      73,131      71,894      71,894      11.9, 11.4, 13.4                  0.176, 0.190, 0.198
M7      23,007      22,983      22,983      12.5, 12.0, 13.9                  0.147, 0.186, 0.184
======  ==========  ==========  ==========  ================================  ============================

The routed fit (least squares of each net's extracted R and C against its routed length per layer
and via count) predicts R within 1.3% (sigma of the log ratio) with 17.5 ohm a via, close to the
platform's 17.2 ohm, so the extraction's metal and via resistance agree with the kit's. Its C
prediction keeps a spread of 0.14, which comes from coupling to neighbours. Clock wires extract lower
C than signal wires on M4 to M6 (0.136 to 0.156 fF/um).

Choice of the model
-------------------

Values that fit the total R and C alone make the estimate optimistic, because the estimator's paths
from driver to load are shorter and carry fewer vias than the routed ones. The model was therefore
chosen on wire delay and on the estimated setup WNS as well (global-route estimate, signal nets over
50 um, medians of estimate over extraction):

===========================================  ==========  ====  ====  ==========  ====
Layer model                                  WNS at SS   C     R     wire delay  slew
===========================================  ==========  ====  ====  ==========  ====
platform (``setRC.tcl``)                     -49.8 ps    0.98  1.05  0.91        0.99
routed fit                                   -21.8 ps    1.01  0.94  0.74        0.95
estimator-length fit                         -29.1 ps    0.99  1.00  0.80        0.95
same, R x 1.25                               -78.2 ps    0.99  1.21  0.96        0.99
same, R x 1.40                               -119.1 ps   0.99  1.34  1.05        1.01
same, vias x 1.4                             -38.0 ps    0.99  1.07  0.86        0.96
same, R x 1.15 and vias x 1.4 (``new``)      -61.5 ps    0.99  1.20  0.95        0.98
extraction                                   -64.25 ps
===========================================  ==========  ====  ====  ==========  ====

``flow/wire_rc.tcl`` sources the platform's file and then sets the ``new`` column: C fitted to the
estimator's lengths, R fitted the same way and raised by 15%, and the via resistance of V1 to V6
raised by 40% for the vias that the estimator does not lay. For the placement estimate (Steiner
length, ``set_wire_rc -signal``) 34.9 ohm/um and 0.1892 fF/um bring the median C to 0.99 and the
estimated WNS to -57.3 ps. The platform's 32.3 ohm/um and 0.1733 fF/um gave -0.2 ps, and 45 ohm/um
gave -147.2 ps.

Correlation before and after
----------------------------

Estimate over extraction at SS, with the platform's values (before) and ``flow/wire_rc.tcl``
(after). Signal rows cover nets over 50 um. The last row of each group is extraction over estimate
at loads whose extracted slew is over 100 ps.

=============================  ========================  ========================
Signal nets                    before: median (p5, p95)  after: median (p5, p95)
=============================  ========================  ========================
global route: C                0.98 (0.78, 1.39)         0.99 (0.80, 1.38)
global route: R                1.05 (0.94, 1.28)         1.20 (1.07, 1.36)
global route: wire delay       0.91 (0.65, 1.25)         0.95 (0.67, 1.34)
global route: slew             0.99 (0.85, 1.12)         0.98 (0.85, 1.13)
global route: slew, ext/est    1.01 (0.90, 1.18)         1.02 (0.90, 1.18)
placement: C                   0.91 (0.52, 1.24)         0.99 (0.57, 1.36)
placement: R                   1.01 (0.52, 2.08)         1.10 (0.60, 2.26)
placement: wire delay          0.54 (0.22, 1.19)         0.61 (0.25, 1.36)
placement: slew                0.89 (0.66, 1.05)         0.93 (0.69, 1.13)
placement: slew, ext/est       1.13 (0.98, 1.53)         1.09 (0.92, 1.45)
=============================  ========================  ========================

=============================  ========================  ========================
Clock nets                     before: median (p5, p95)  after: median (p5, p95)
=============================  ========================  ========================
global route: C                1.30 (1.03, 1.67)         1.17 (0.94, 1.52)
global route: R                1.26 (1.11, 1.45)         1.47 (1.27, 1.69)
global route: wire delay       1.13 (0.87, 1.46)         1.27 (0.87, 1.72)
global route: slew             1.06 (1.01, 1.11)         1.04 (1.00, 1.12)
placement (M5 model): C        1.00 (0.83, 1.29)         1.08 (0.88, 1.33)
placement (M5 model): R        0.57 (0.50, 0.98)         0.67 (0.59, 1.21)
placement (M5 model): delay    0.84 (0.51, 1.30)         0.98 (0.60, 1.48)
placement (M5 model): slew     0.99 (0.95, 1.06)         1.01 (0.96, 1.07)
=============================  ========================  ========================

The medians move to within 5% of the extraction for C, slew and global-route wire delay, and the
estimated WNS to within 3 ps. The spread stays: it comes from the layer split, the tree topology and
coupling, which no value per layer can carry. The placement estimate still gives about 0.6 of the
routed wire delay, so the ECO's repair still overrates the setup it gains on the nets that it
changes. On clock nets the estimator's pin stubs and vias now weigh more, and the global-route
estimate of clock wire delay rises from 1.13 to 1.27 times the extraction. That estimate reaches
launch and capture alike, but the repair on global routes sees clock arrivals later than routed.

Slew margins
------------

A margin m covers a pin whose routed slew is at most 1/(1 - m) times its estimate. The ratio was
read at the loads where the margin acts, those estimated at 200 ps or more against the 320 ps limit:

========================  ======  ======  ======  ======  =======  ============
Estimate (after)          pins    median  p99     p99.9   max      margin, p99.9
========================  ======  ======  ======  ======  =======  ============
global route              6,912   0.99    1.27    1.41    1.42     29%
placement                 3,226   1.03    1.45    1.52    1.68     34%
placement (before)        2,108   1.07    1.55    1.62    1.83     38%
========================  ======  ======  ======  ======  =======  ============

The ECO and the repair on global routes estimate the nets that they change from placement, so they
need about 35% with this model, and 40% (``MTP_ECO_SLEW_MARGIN``) covers every pin here but the
worst few. Nets that the repair on global routes leaves alone are judged on global routes and need
about 30%. That repair runs with no slew margin: ``flow/grt_post.tcl`` calls ``repair_design``
without ``-slew_margin``, and the flow sets neither ``SLEW_MARGIN`` nor ``CAP_MARGIN``, so the
placement repair has none either. A margin of 35% for both repairs follows from these figures.

Where the model is read
-----------------------

ORFS's ``load_design`` sources ``LAYER_PARASITICS_FILE`` in place of the platform's file, and every
stage and ECO session that the flow runs loads through it: floorplan, global placement, resizing,
the placed timing repair, clock tree, global route, route, final report, and ``flow/eco.tcl``,
``flow/eco_route.tcl``, ``flow/eco_detail.tcl``, ``flow/eco_vt.tcl`` and ``flow/eco_vt_extract.tcl``.
A session started through ORFS's ``run`` target with ``flow/config.mk`` logged ``source
flow/wire_rc.tcl`` in ``load_design`` and read M2 at 38.77 ohm/um and 0.1471 fF/um. The platform's ``SET_RC_TCL`` is set but read by no stage script. Detailed placement sources the
platform's file again after loading, so the wire figures of ``flow/place_report.tcl`` still use the
kit's values. The clock tree step keeps its M5 model for clock wires, which now takes M5's new values
(21.4 ohm/um, 0.160 fF/um). The stage digests in ``mk/flow.mk`` list ``flow/config.mk`` but not
``flow/wire_rc.tcl``, so a later change to the values alone will not rerun the stages.

Not measured
------------

No flow stage ran with the new model, so its effect on the repairs, the clock tree and the routed
result is not known yet. The comparison used one routed database and its global routes at SS only.
The TT and FF corners, hold, the capacitance margin and the estimate of the ECO's own new buffers
were not measured. Coupling was read as grounded capacitance in every session.
