Floorplan check on the legalized global placement
=================================================

Run ``ci_floorplan``: ``make place-global``, ``make place-legal`` and ``make check-floorplan`` in a
worktree of commit 8f85089 (four threads), then ``.ci/run`` with an empty ``HOME`` in a fresh clone
of the same commit with an empty build folder.

Cause
-----

CI ran the flow through global placement only, and held ``3_3_place_gp.odb`` to the floorplan check
and ``signoff run --early``. That database comes before the placement stage's domain step, so the check
failed four items on it, each a row of signoff/pending. Timing-driven global placement leaves its
buffers (``u_ch1/u_queue/place14571`` and others) out of PD_CH1 and on ``VDD``, spreads cells across
the region edge and over the keep-out, and leaves 651 cells off the rows. The CI run of commit 8315a70
printed::

   FAIL keep-out empty: 20 cells, 0 rows, 0 supply shapes (first cell u_ch1/u_write_buffer/u_byte_en/place13435) (pending check_floorplan.keep_out_empty)
   FAIL u_ch1 inside the region: 25859 cells in PD_CH1, 2875 outside (first u_ch1/u_queue/place14571) (pending check_floorplan.u_ch1_inside_the_region)
   FAIL nothing else in the region: 1549 always-on cells inside (first u_ch1/u_queue/place14571) (pending check_floorplan.nothing_else_in_the_region)
   FAIL supply rails: 1549 cells on the wrong rail (first u_ch1/u_queue/place14571) (pending check_floorplan.supply_rails)

The same four lines came from ``3_3_place_gp.odb`` of this run.

Fix
---

``make place-legal`` runs ``flow/place_legal.tcl`` on ``3_3_place_gp.odb`` and writes
``3_3_place_legal.odb`` under its own stamp. The script sources the placement stage's own hook
(``flow/place_domains.tcl``), so the domain step runs ahead of ``detailed_placement`` as in the
placed stage, then connects the supplies and stops on a supply pin that is open or on the wrong
rail. It runs no resizing, timing repair or wirelength improvement, and the main flow's placement
stages are unchanged. The step printed::

   [INFO FLW-0964] Added 3105 cells to PD_CH1.
   [INFO FLW-0965] Moved 1861 cells to their own side of the PD_CH1 edge, 1408 of them without a connected cell there.
   [INFO FLW-0968] Moved 65 cells at the edge wholly inside PD_CH1.
   max displacement           18.9 u
   delta HPWL                    2 %
   [INFO FLW-0963] Supply pins: 31776 on VDD_CH1, 82765 on VDD, 0 on the wrong rail, 0 open

The check on ``3_3_place_legal.odb`` passed every item::

   PASS keep-out empty: 0 cells, 0 rows, 0 supply shapes
   PASS u_ch1 inside the region: 28964 cells in PD_CH1
   PASS nothing else in the region: 0 always-on cells inside
   PASS supply rails: 0 cells on the wrong rail
   FLOORPLAN CHECK PASS

With the four rows gone from signoff/pending, the check fails on ``3_3_place_gp.odb`` with
``FLOORPLAN CHECK FAIL (4)``. ``make check-floorplan-selftest`` on the legalized database failed both
bad cases as it must (chain 5 on ``clk/hclk``, and the channel 0 macro turned to R180).

``signoff run --early`` now reads the legalized database too. Its constraint checks see the same
netlist, since legalization adds no cell, but on the global placement the tap rule could judge only
the cells that lie on a row. The CI run of commit 8315a70 noted on ``3_3_place_gp.odb``::

   note: only taps were judged, by the rows and by the 105241 of 105892 cells that lie on one

and this run on ``3_3_place_legal.odb``::

   note: only taps were judged, by the rows and by the 105892 of 105892 cells that lie on one

==================================  ======================  ========================
Figure                              ``3_3_place_gp.odb``    ``3_3_place_legal.odb``
==================================  ======================  ========================
Cells over the keep-out             20                      0
u_ch1 cells outside PD_CH1          2,875                   0
Always-on cells inside PD_CH1       1,549                   0
Cells on the wrong rail             1,549                   0
Cells judged by the tap rule        105,241 of 105,892      105,892 of 105,892
Floorplan check                     pass on 4 pending rows  pass
==================================  ======================  ========================

Time
----

In the worktree, ``make place-legal`` took 58.5 s (peak 1.4 GB), the floorplan check 5.3 s and
``signoff --early`` 225.7 s. In ``.ci/run`` on the clean clone, global placement ended 13 min 11 s
after the start, legalization took 62 s, and the floorplan check and ``--early`` then ran side by
side for 3 min 51 s (times of the logs). CI passed in 18 min 4 s (``real 18m3.897s``).

==========================  ===========================  ===========================
Phase of ``.ci/run``        Commit 8315a70 (before)      Commit 8f85089 (after)
==========================  ===========================  ===========================
Through global placement    14 min 14 s                  13 min 11 s
Legalization                none                         1 min 2 s
Check and ``--early``       3 min 46 s                   3 min 51 s
Total                       18 min 0 s                   18 min 4 s
==========================  ===========================  ===========================

The step adds about a minute. Global placement varies by about as much with the other work on the
machine, so the two totals came out alike.

Not checked
-----------

CI still stops before the resizer and timing repair, so the buffers that they add, and their domains,
are held only by the placed stage's own report in ``make place``. The placed stage's checks of the
power grid, macros and constraints (``flow/place_report.tcl``) do not run in CI.
