Run signoff_make_clean: make signoff from a clean checkout
==========================================================

``make signoff`` ran once, untouched, in a fresh clone of commit ffb02e5 with an empty build folder
on a new machine (15 cores, 47 GB). Nothing was pulled into the clone during the run. The run took
the RTL through every stage and the ECO to GDS, wrote the views, ran the full ``signoff`` command
and then the project's own checks.

Stages
------

Times are from the stamps and logs. The machine is slower than the one of run ``signoff_rebuild``:
a detailed-route pass took 22 to 25 minutes here against 14 to 15 there.

=============================  ==========  ===============================================================
Stage                          Time        Result
=============================  ==========  ===============================================================
Synthesis and scan swap        3.5 min
Floorplan                      1.9 min
Placement and its repair       23.7 min    106,150 cells, 16.3% SLVT, setup WNS -0.3 ps
Clock tree and its repair      10.5 min    before repair setup -41.0 ps, hold -53.3 ps; after it setup
                                           -0.2 ps, hold +7.9 ps
Global route and its repair    15 min      after repair setup -49.8 ps (TNS -11.3 ns), hold -9.5 ps
Detailed route, 12 threads     73.6 min    violations after each pass 45,763, 8,135, 6,126, 169, 5, 0
Finishing                      7.8 min     117,733 cells, setup -64.25 ps, hold -9.11 ps (final report)
ECO, 12 threads                93 min      1,310 changed nets, 472 hold buffers; detailed route from
                                           guides 68 min (45,998, 8,250, 5,895, 132, 7, 0; peak
                                           44.8 GB); 118,392 cells, setup -37.76 ps, hold +0.01 ps
=============================  ==========  ===============================================================

Every figure matches run ``signoff_rebuild`` through finishing, and the ECO's final report gives
the same cells, area and slack (118,392 cells, 15,890 um2, -37.76 ps at SS, +0.01 ps at FF). The
flow therefore repeats on another machine at the same thread counts. The ECO's router counts are
given here for the first time, so they cannot be compared. The flow from an empty folder to the
ECO's GDS took 3 h 49 min.

Sign-off
--------

``make signoff-full`` ran ``signoff run signoff/mtp.toml -j 8`` with the pending list of commit
ffb02e5, from 00:59 to 02:21 (the routing check took 4,909 s). Its last line::

   SIGNOFF OPEN mtp (not signed off): 26 passed; open: slack, electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

Slack and electrical are open on their pending rows with the rows' own figures::

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 51 pins over; worst u_ch1/u_read_buffer/_15250_/A2 0.3819 ns (at most 0.32)
         fail slew/func/TT: 47 pins over; worst u_ch1/u_command_output/_4279_/A1 0.3497 ns
         fail slew/func/FF: 58 pins over; worst u_ch1/u_command_output/_4279_/A1 0.3691 ns
   OPEN  slack        64 of 66 items passed
         fail setup/func/SS: -0.037755 ns, u_ingress/fill1_valid[1]$_SDFF_PN0_/QN to
              u_ch1/u_queue/entry_hit[15]$_DFFE_PP_/D; 18 of 36547 endpoints miss, by 0.3028 ns in all
         fail setup/ch1off/SS: the same path and figures

Every other check passed, record too: its 20 items found each figure within its bound of
runs/signoff.csv, which run ``signoff_rebuild`` wrote. The lock check had nothing to compare in the
clone. Figures from report.json:

==============================  ==========================
Figure                          Value
==============================  ==========================
setup slack, SS                 -37.8 ps (func, ch1off)
hold slack, FF                  +1.7 ps
hold slack, SS                  +25.5 ps
clock slew at TT                41.2 ps
port skew                       55.3 ps
power on the peak workload      105.95 mW
static drop                     ``VDD`` 1.44%, ``VDD_CH1`` 2.36%, ``VSS`` 2.40%
wire                            1.0796 m, 0 router and 0 deck violations
cells, area                     118,392 cells, 15,890 um2 standard cells, 12,917 um2 macros
utilization                     54.2% of the 53,615 um2 core
==============================  ==========================

The project's checks
--------------------

``make -k checks`` ran last and passed, with ``make signoff`` ending with exit 0:

=================  ==================================================================
Check              Figures
=================  ==================================================================
``xreset``         4,346 samples over 400 core cycles, 0 unknown
``scan-sim``       8 chains (2,555 to 2,556, 2,109 and 78 flops), every compared bit right
``clamp-check``    30,727 cells in the switched domain, 609 nets leave it through 609 clamps
``xprop``          31,270 nets forced unknown at 427 ns, all 180 requests answered (94 on
                   channel 0 after the drop), 0 unknown events caused by the forcing
``vt-report``      14.7% SLVT of the logic cells, utilization 54.2%
=================  ==================================================================

Not run
-------

- The clone held the testbench of commit ffb02e5. The testbench change of commit 6423986 (run
  ``bench_reset_race``) came later. With it, ``signoff run --only bench,coverage,mutants`` on the RTL
  passed (16, 4 and 2 items), and ``--only gatesim`` passed on this run's netlists (24 of 24 items).
  The full run has not used it.
