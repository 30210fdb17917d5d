Clean make signoff
==================

``make signoff`` ran in a fresh clone of the repository with an empty build folder, on eight threads
for the late stages. It took synthesis, floorplan, placement, the clock tree, routing and the final
report to GDS in one go (commits 5f9ae3d to 95f24dd for those stages; the later commits changed only
the ECO, the sign-off configuration, the checks and the documents, and were pulled into the clone
before the step that reads them). The ECO stage then stopped three times for memory
(runs/eco_clean.rst), so ``make views``, ``make signoff-full`` and ``make -k checks``, the steps that
``make signoff`` now runs after a failed ECO, were started by hand on the finished database of run
``finish_clean``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - setup WNS +1.1 ps at SS with ideal clocks, 103,168 cells, 17.2% SLVT
   * - Clock tree
     - setup +0.3 ps, hold +7.7 ps; 212.8 ps of skew at SS; 8,398 hold buffers
   * - Global route
     - no overflow, 27.9% usage
   * - Detailed route
     - 0 violations after five passes (1 h 36 min, 43.4 GB at peak); the 1 um gap between the macros of
       a column removed the four M4 markers of run ``route_strip``
   * - Final report
     - 115,489 cells, 15,651 um2 of standard cells, 12,917 um2 of macros, 53.8% utilization
   * - ECO
     - repair to +4.0 ps setup and +10.0 ps hold before extraction; its routing stopped for memory
   * - Views
     - GDS, LEF, Liberty at SS and FF (each in its own session), netlist, SPEF, SDC, UPF, drop maps
       (three minutes)

Sign-off
--------

``signoff run signoff/mtp.toml`` (every check, eight jobs, 36 minutes) on the database before the
ECO::

   SIGNOFF FAIL mtp (not signed off): 21 passed; failed: routing, electrical; open: rtl, ir, slack,
   clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both failures are pending rows that no longer match a miss: the routing check passes with no marker,
and every scan port has its buffer. The rows are removed, so the same database now stands OPEN on
the pending list. The lock is not applicable in the clone's folder, which has no shared lock beside
it; CI compares it.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_first`` (``finish_strip``)
     - ``signoff_clean`` (``finish_clean``)
   * - setup at SS (func)
     - -188.6 ps, 1,047 endpoints
     - -134.9 ps, 364 endpoints
   * - hold at FF (func)
     - -119.8 ps, 811 endpoints
     - -34.9 ps, 340 endpoints
   * - hold in shift
     - -254.3 ps (AHB crossing)
     - -18.3 ps at TT (channel 1 port scan paths), -14.2 ps at SS (``pwr_ch1_good``)
   * - removal in shift
     - -55.1 ps
     - -54.6 ps (the ECO's delay chains are not in this database)
   * - port skew (``clk``, SS)
     - 143 ps, 381 registers
     - 91.6 ps, 277 registers
   * - clock slew (TT)
     - 130.6 ps on 81 pins
     - 117.1 ps on 10 pins
   * - data slew (SS)
     - 861 pins
     - 1,683 pins (scan enables in channel 1)
   * - routing
     - 4 markers
     - 0
   * - IR drop ``VDD`` / ``VDD_CH1`` / ``VSS``
     - 4.90% / 2.84% / 3.03%
     - 3.10% / 2.91% / 3.04%
   * - power
     - 107.4 mW
     - 106.0 mW
   * - rtl
     - 5,202 registers
     - 5,177 registers

The shift run also showed a setup miss of 1,484 ps from ``rst_n`` to ``u_ahb/u_core_sync``: the new
crossing bound covered paths from ports too. The shift constraints now bound only register paths
between the clocks and treat ``pwr_ch1_good`` as asynchronous, as the functional ones do (commit
4384c7a). ``signoff --early`` passes with them on the placed database, and the slack check run again
on the routed one with ``--only`` (run ``signoff_clean_shift``) no longer shows either miss (the
constrained, exceptions and sdc checks of that run were cut by its own 30-minute time-out before they
ended, and stand on the early run); hold in
``shift`` is then -34.9 ps at FF on the same paths as ``func``, and removal -54.6 ps at SS.

Project checks
--------------

``xreset``, ``clamp-check``, ``xprop`` and ``vt-report`` passed (doc/checks.rst). ``scan-sim``
stopped because it expected the channel 1 clamps to drive their scan outputs directly; it follows the
port buffer now and passes on the same database.
