Detailed placement and placed timing repair
===========================================

The RTL of commit 74b5b06 (the channel pick split by ``fill_busy``) was synthesized to 103,904 cells
and taken through detailed placement and timing repair at ideal clocks (``make place``, four
threads). Three attempts failed on the way. Each fix is in commit 98147ff.

Failed attempts
---------------

The first attempt, on the RTL of commit dc135a4, stopped before legalization, because the stock
stages erase the floorplan's settings and the domain script read one of them::

   [ERROR FLW-0901] Flow setting MACRO_ROWS_HALO_X is not set.

The halo is now passed on as ``MTP_MACRO_HALO``. The second attempt legalized every cell, with no cell
in a wrong region, and then failed its own check::

   [WARNING DPL-0004] Placed in rows check failed (1).
    PHY_EDGE_ROW_268_1_3_Left_3760
   [ERROR DPL-0033] detailed placement checks failed.

The end cap sat on a row that tapcell had kept, while the 2 um halo blockage below the channel 1 read
buffer reached 0.11 um into that row. The floorplan now shrinks every halo blockage onto whole rows
and sites. The third attempt placed the design and stopped in the project's placement report::

   [INFO FLW-0981] Placed: 100622 cells, 51.9% utilization, 17.2% SLVT, setup WNS -443.0 ps ...
   [WARNING FLW-0982] 2 unconstrained endpoints (see check_setup)

The two pins (``u_ch1_power/u_clock_gate/u_icg/SE`` from ``test_mode``, and the first stage of the
power-good synchronizer from ``pwr_ch1_good``) are bounded by ``set_max_delay`` alone, which
check_setup lists too. The report now times each listed pin and counts only those that no path
reaches. The -443 ps paths all started at ``scan_en``, which the flow leaves free. Its 17,000 scan
enables were timed against the 1.111 ns core clock with a 450 ps input budget. ``scan_en`` only
changes on the 10 ns test clock, so the flow's branch of ``constraints/mtp_func.sdc`` now gives its
paths to ``clk`` registers nine core periods. Sign-off holds ``scan_en`` by case analysis in ``func``
and ``ch1off`` and times these paths in ``shift``.

Result
------

``flow/place_report.tcl`` after detailed placement, and ``flow/place_repair_post.tcl`` after the stock
timing repair (``repair_timing -repair_tns 100``), both at the slow corner with ideal clocks and
placement parasitics:

======================  ==================  ===================
Figure                  Detailed placement  After timing repair
======================  ==================  ===================
Cells                   102,681             103,249
Utilization             52.0%               not measured
SLVT share              17.2%               17.2%
Setup WNS               -243.5 ps           -2.3 ps
Setup TNS               -35,206 ps          -3.2 ps
Hold WNS (fast corner)  -14.9 ps            -0.2 ps
Congested gcells        0                   not measured
======================  ==================  ===================

The worst path before repair ran from the channel 1 port's read pointer through its 310-bit output
select to ``ch1_cmd_data`` (-243.5 ps). About a tenth of the port's 4,105 cells were placed west of
the region, up to 150 um from the east pins, because the always-on strip between the region and the
east edge (6.5 um, sized for the synthesized port at half density) could not hold them. Repair
buffered and sized the path, and the worst path after repair (-2.3 ps) runs from the channel 1 read
buffer's slot flag to a write-data macro. The beat-0 fill path of the previous run (-115 ps) no
longer appears among the violators.

The floorplan check (``scripts/check_floorplan.py``) on this database passes keep-out, region
contents, rails and all eight chains. It fails one item, listed in signoff/pending: 1,342 cells named
under ``u_ch1`` lie outside the region. All are resizer buffers on nets that always-on cells drive into
the domain, which the domain rule keeps always-on.

A second placement of the same netlist with the east strip widened to 11 um (``make place
MTP_EAST_STRIP_MIN=11``, run ``place_strip_11``) kept the port logic near its pins. Before repair:

======================  ===========  ===========
Figure                  6.5 um strip  11 um strip
======================  ===========  ===========
Setup WNS               -243.5 ps     -171.6 ps
Setup TNS               -35,206 ps    -339.4 ps
Hold WNS                -14.9 ps      -14.0 ps
Utilization             52.0%         51.9%
======================  ===========  ===========

Its worst path runs inside channel 1, from the read buffer's slot flag to the pick's slot register.
The floorplan now keeps the strip at 11 um or more.
