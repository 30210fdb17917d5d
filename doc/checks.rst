Project checks
==============

Sign-off covers the bench, equivalence, timing, layout and the decks. Seven short checks of the
project's own cover what it does not: the reset state of the control outputs, the register handshake
under resets, the scan chains, the channel 1 clamps, unknowns from a rail loss, the threshold-voltage
and utilization targets, and the skew of the clock tree. Each is a Python script in ``scripts/``, with a testbench under ``tests/``
where it simulates, and a make target in ``mk/checks.mk``.

====================  ===================================================================  =================
Target                Checks                                                               Reads
====================  ===================================================================  =================
``xreset``            no control output of ``mtp`` is unknown after both resets            RTL
``handshake-check``   the register answer word is still for 1,111 ps before every          RTL
                      ``hclk`` edge that can take it, the request word for 1,111 ps
                      before every ``clk`` edge that captures it, no answer is taken
                      on a left-over acknowledge, and no read ends OKAY with another
                      value, under core and fabric resets
``scan-sim``          a pattern shifted into each of the 8 chains comes out after the      stitched netlist
                      chain's length
``clamp-check``       every net leaving PD_CH1 passes exactly one clamp, enabled by the    netlist and
                      isolation register                                                   placement
``xprop``             channel 1 forced unknown after a rail loss reaches no always-on      netlist
                      register or output port
``vt-report``         SLVT share at most 32% of logic cells, utilization 52% +- 3 points   database
``clock-tree-check``  every register and macro clock pin within 5% of the period of its    final database
                      group's mean arrival, at SS, TT and FF                               and SPEF
====================  ===================================================================  =================

``make checks`` runs all seven. ``xreset`` and ``handshake-check`` need only the RTL, and CI runs
both (``make ci-function``); the others need a layout database. Every script prints its progress and ends with a line such as
``CLAMP PASS`` or ``CLAMP FAIL``. A check that cannot run, because a tool, file, register or report
line is missing, a line cannot be read, or a tool times out, ends with its FAIL line and a non-zero
exit code.

Inputs and work folders
-----------------------

The netlist checks take the newest database of the flow under ``$(FLOW_BUILD)/results/asap7/mtp/base``:
``6_final.odb``, else ``3_place.odb``, else ``1_synth.odb``. ``scan-sim`` and ``vt-report`` need at
least the placed database, because the chains are stitched and the core is sized there.
``clock-tree-check`` takes only ``6_final.odb``, with the SPEF files that sign-off extracted from it
(``signoff/mtp/parasitics`` beside the flow's build folder, so ``build/signoff/mtp/parasitics`` after
``make signoff``). You can name another database with ``CHECKS_DESIGN``, ``CHECKS_STITCHED``,
``CHECKS_FLOORPLANNED`` or ``CHECKS_FINAL``, the chain file with ``CHECKS_CHAINS``, and the SPEF
folder with ``CHECKS_PARASITICS``. For example, ``make clock-tree-check FLOW_BUILD=/path/to/flow``
checks the final database of another build with that build's sign-off parasitics. Each script also takes a database, or a netlist with a placement table, as
its first argument.

``scripts/db_export.tcl`` reads a database in OpenROAD and writes its flat netlist and a placement
table (cell, master, master type, area, centre, status and region). The export is kept in the work
folder under the database's content digest, so the checks of one database share it. Work folders are
under ``CHECKS_BUILD`` (``build/checks`` unless set).

Cell models for simulation are written from the kit's Liberty files by ``scripts/kit_library.py``:
one module per cell used, with the Liberty function of each output, flip-flops with nonblocking
updates and their asynchronous clear and preset, and the clock gates as a latch that is open while the
clock is low. The macros use their models in ``rtl/models``. Because every flip-flop updates in the
nonblocking region, a zero-delay clock tree cannot race its data.

Reset check
-----------

``tests/xreset/mtp_xreset_tb.sv`` simulates the RTL of ``design.json`` in Icarus Verilog, with the
macro models and the kit-cell models of ``tb/cells``. Every uninitialised register and memory starts
unknown. Both resets are applied from time 0 with every input at rest (no valid, every ready high, AHB
idle) and released apart. A regulator model raises ``pwr_ch1_good`` 20 ns after ``pwr_ch1_req``, so
channel 1 powers up during the run. For 400 core cycles after the later release, the testbench samples
between clock edges every valid and ready, ``pwr_ch1_req``, ``ch1_reset``, ``ahb_hreadyout``,
``ahb_hresp``, and the command's op, last and activate while its valid is high. The run fails on any
unknown, and also when ``ch1_reset`` never falls, because the clamped channel 1 outputs would then not
have been seen open.

The check leaves out data outputs, which may be unknown until first loaded, and resets in mid-traffic,
which the top-level bench runs (``test=resets``). Because registers start unknown here and at zero
in the bench's Verilator build, a register that a reset leaves at its old value can show here as an
unknown that the bench does not see: with the reset of channel 1's power-up counter removed, channel 1
never leaves reset and the check fails (run ``bench_power_up_resets``).

Register handshake check
------------------------

A register access crosses from ``hclk`` to ``clk`` and back by a four-phase handshake between the AHB
slave (``u_ahb``) and the register block (``u_csr``). The slave synchronizes the acknowledge
(``u_ahb.ack_sync``) and the answer's tag, and takes the answer word (``u_csr`` outputs ``ack_tag`` and
``ack_rdata``) at an ``hclk`` edge where both show its own request. The constraints bound the read
data to ``hclk`` by 1,111 ps and cut their hold check, because the data stay put while the slave can
take them. A change of the word just before such an edge is invisible at the ports of a zero-delay
simulation, but in silicon the slave can then capture a mix of the old and new word. This check
watches the word inside the design.

``tests/handshake/mtp_handshake_tb.sv`` simulates the RTL of ``design.json`` in Icarus Verilog as the
reset check does, with ``tests/handshake/mtp_sync.sv`` in place of the synchronizer. The model keeps
the two flops and can delay the input of each handshake synchronizer by its crossing's bound. It can
also let a first stage whose input changed less than a window before the clock edge take the old or
the new value, at random from a fixed seed, as a metastable flop may resolve either way. The
testbench runs in seven parts side by side, each a trial per reset pulse:

=======  ===========  ===========  =========================  ========================  ======
Part     ``clk``, ps  ``hclk``,    Resets, width in ns        Crossing delays, ps       Trials
                      ps                                      (window)
=======  ===========  ===========  =========================  ========================  ======
resets   1,111        2,500        ``rst_n`` 0.5, 1.3,        none                      834
                                   3.1, 10, 17.5, 37.5;
                                   ``hresetn`` 0.5, 2, 5
burst0   1,111        2,500        ``hresetn`` 0.5, 1.5, 4;   none                      1,120
                                   ``rst_n`` 0.5, 1.5, 4, 6
burst1   1,133        2,450        as burst0                  request, acknowledge and  1,120
                                                              readiness 1,111, tag 555
                                                              (100 ps)
burst2   1,089        2,550        as burst0                  request 1,111, tag 555    1,120
                                                              (100 ps)
burst3   1,114        2,464        as burst0                  acknowledge and           1,120
                                                              readiness 1,111 (100 ps)
burst4   1,111        2,500        as burst0                  readiness 1,000           1,120
burst5   1,089        2,550        as burst0                  readiness 1,111, request  1,120
                                                              700, acknowledge 300,
                                                              tag 150 (100 ps)
=======  ===========  ===========  =========================  ========================  ======

In the resets part each trial is one read, and the testbench reads ``ID`` (0x4D545001) and ``DEVLOAD``
(0x0024180C at reset) in turn. A core reset starts from -2.5 to 25 ns after the read's address phase
edge in steps of 0.25 ns (666 trials), a fabric reset in steps of 0.5 ns (168 trials). Before each
trial one low phase of ``hclk`` is lengthened so that the edge ahead of the address phase falls 0, 222,
444, 667 or 889 ps after a ``clk`` edge, and every start meets all five phases. In the burst parts each
trial is a run of ten back-to-back reads of a pipelined master, which drives the next address phase
during the data phase, over ``DEVLOAD``, ``ID`` and ``CH1_CTRL`` (0x00000001) in turn. A fabric reset
starts 0 to 9.5 ns after ``u_ahb.req`` rises for the first read, in steps of 0.5 ns, at eight phases an
eighth of a ``clk`` period apart (480 trials); a core reset starts 0 to 9.75 ns after that rise, in
steps of 0.25 ns, at four phases a quarter of a ``clk`` period apart (640 trials). burst4 is the case
of a core reset whose fall of readiness reaches the slave late, with plain synchronizers. After each
trial the testbench reads until an answer ends OKAY.

The testbench records the time of every change of the tag and the read data at the register block's
outputs. At every rising edge of ``hclk`` where ``dut.u_ahb.ack_sync`` is high, the word must have last
changed at least 1,111 ps before, and a change at the edge itself counts as 0 ps. The testbench also
numbers every rise of ``dut.u_csr.ack``, and the model of ``u_ahb.u_ack_sync`` carries the number through
its two stages beside the value. At an edge where the slave takes the answer (``dut.u_ahb.take`` high),
the pulse that the synchronized acknowledge shows must be the newest that the core raised, so an
answer taken on an acknowledge left over from an earlier service fails. In the same way it records
every change of the request word at the slave's outputs (``req_tag``, ``req_address``, ``req_write``,
``req_wdata``), and at every rising edge of ``clk`` where the register block captures a request
(``u_csr.access_q`` idle and ``u_csr.req_sync`` high) the word must have last changed at least 1,111 ps
before: a word still for the crossing's bound has crossed, however late within the bound, so the
check covers any delay of the word's own paths. Each violation is printed as it happens.

A part also fails when a read ends OKAY with a word other than the register's value, when an access
has not ended after 200 ``hclk`` cycles, when 40 reads after a trial give no OKAY, or when a read ends
with ERROR although no core reset held it at its address phase or met it before it ended, and its
address phase came more than 30 ns after ``rst_n`` last rose (the interface's Resets table allows such
an ERROR within 30 ns). A read whose address phase the slave did not take out of reset, or that a
fabric reset met, is not judged on its word, because the slave in reset shows ready at once. Each part
prints its figures per reset width and in total and ends with ``HANDSHAKE PASS`` or ``HANDSHAKE FAIL``,
and the check passes when all seven pass. It takes about 2.5 minutes on seven cores.

``scripts/check_handshake.py --replace FOLDER`` runs the check with the files in ``FOLDER`` in place
of the RTL files of the same name, as ``check_xreset.py`` does. Its bad inputs are three earlier forms
of the slave and register block: ``tests/cases/handshake_answer_rewritten`` (the answer word rewritten
while the slave can take it), ``tests/cases/handshake_left_over_ack`` (before the synchronized tag and
the drain after a fabric reset) and ``tests/cases/handshake_core_reset_drop`` (before the drain after
the core is seen not ready, with the tag restarted at 0 while the core is not ready). The figures
below are from the check on the RTL of this commit and on the last two folders (run
``handshake_core_reset``):

==================  =======  =======  =======  ==========  =========  =====  ========  ========  =========
RTL                 Part     Edges    Answers  Violations  Left-over  Wrong  Captures  Changing  ERROR
                                      taken                takes      words  checked   captures  latest, ns
==================  =======  =======  =======  ==========  =========  =====  ========  ========  =========
mended              resets   5,011    1,396    0           0          0      1,526     0         8.3
mended              burst0   37,268   9,600    0           0          0      10,122    0         12.8
mended              burst1   41,605   8,955    0           0          0      9,614     0         18.8
mended              burst2   37,546   9,377    0           0          0      9,990     0         13.3
mended              burst3   37,413   9,356    0           0          0      10,002    0         14.0
mended              burst4   37,515   9,606    0           0          0      10,247    0         13.8
mended              burst5   37,561   9,384    0           0          0      10,059    0         18.7
core_reset_drop     burst2   37,508   9,380    6           2          0      9,989     1         13.3
core_reset_drop     burst4   36,738   9,592    132         148        16     10,560    50        13.8
core_reset_drop     burst5   37,295   9,400    162         157        0      10,288    27        18.7
left_over_ack       burst0   36,735   9,572    90          122        0      10,252    0
left_over_ack       burst4   36,303   9,592    250         314        16     10,582    50
==================  =======  =======  =======  ==========  =========  =====  ========  ========  =========

ERROR latest is the latest address phase, after ``rst_n`` rose, of a read that ended with ERROR though
no core reset held or met it. The other parts of the bad inputs pass in ``core_reset_drop`` (resets,
burst0, burst1, burst3) and fail in ``left_over_ack`` (all burst parts). In ``core_reset_drop`` the slave
raises the next request before the answer to one that it dropped on a late not-ready has passed, and
gives it the dropped request's tag, so that answer is taken for it; burst4 reads another register's
value with OKAY 16 times.

The check does not cover writes.

Equivalence of the pick rewrite
-------------------------------

The channel queue's pick was split by ``fill_busy`` to shorten the path from the decode unit's fill
register. ``make pick-equiv`` (``mk/equiv.mk``, ``formal/queue_pick_equiv.ys``) takes the queue as it
stood at commit ``dc135a4`` from git and the current queue, and proves with Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status -assert``) that every register and
output of the two is equal. It needs that commit in the clone. ``make equiv-selftest`` runs the same
proof on a copy whose fill-busy candidate lets write entries through, and passes only when the proof
fails there (43 unproven cells).

Mutant proofs
-------------

A mutant that no test can catch, because it changes nothing at the ports, is proved equivalent
instead. ``make mutant-proofs`` (``mk/mutants.mk``, ``formal/mutants``) runs outside CI and takes
about 5 minutes. Each proof reads the RTL with ``read_slang`` as the mutants check does, copies the
module that holds the mutant and applies the mutation to the copy with ``yosys mutate``, at the cell,
port and bit that the check's ``mutants.csv`` gives (``formal/mutants/mutate_cell.tcl`` finds the
cell and stops unless exactly one matches).

The copy is then compared with the original for one clock step from one shared state, with every
flip-flop turned into an input and an output (``expose -evert-dff``, ``miter``, ``sat``). Both
copies must give equal outputs and equal next states. Registers that the mutant may legitimately
change are held apart in the two copies, and the proof states when they may differ and shows that
the step keeps to it. Where the step only holds in reachable states, the proof assumes invariants of
the original that a k-induction run of SymbiYosys proves from reset. Both copies start from one
state, so together these show that the mutant and the original give the same outputs in every
cycle after reset.

=========================  ================================================  ===============================
Mutant                     Proof                                             Assumptions
=========================  ================================================  ===============================
Tracker channel 1 count,   ``tracker_invariants.sby``: the count equals the  reset in the first cycle; a
bit 7 of the next value    channel 1 entries in use, each entry is in at     release names one of the 48
stuck at 0                 most one state, and the free index names a free   entries
                           entry. ``tracker_ch1_entries.ys``: one step
Channel read buffer,       ``read_buffer_second_free.ys``: one step. The     none; the macros are replaced
second free-slot search,   free-slot registers may differ while              by stand-ins (below)
leaf 23 stuck at 1         ``pick_valid`` is high, the pick fields while
                           it is low
=========================  ================================================  ===============================

The channel proof replaces the macros by stand-ins (``formal/mutants/macro_stand_ins.sv``) that
return a free word on every read, the same word in both copies, and it compares the pins of both
copies whenever a macro is enabled. Equal writes leave both macros with equal contents, so equal
read addresses give equal words. The tracker proof assumes the release tids because the tracker
reads state bits indexed by them, and a number beyond the 48 entries reads an unknown bit. The proof
does not show that the response unit keeps to that.

``make mutant-proofs-selftest`` passes only when each proof fails on a bad input: the tracker
invariants without the release assumptions, the tracker step with bit 7 stuck at 1, and the read
buffer step with the same mutation in the first free-slot search, which sets the free slot in
every cycle.

Scan shift simulation
---------------------

``scripts/check_scan.py`` reads the chain file that the flow's scan stitching writes beside its
results (``scan_chains.txt``: a header line per chain with its clock, supply, length, ports and output
cell, then one line per flop in shift order). It requires 8 chains, each scan output driven only by its
chain's output cell, and every member present in the netlist. The inversion of each stage is taken from
the Liberty function of its master with scan enable high. ASAP7's SDFH cells have only QN, so every
stage inverts, and a chain of odd length inverts its pattern.

``tests/scan/mtp_scan_tb.sv`` holds ``test_mode`` and ``scan_en`` high and runs both clocks together.
Each chain gets its own 16-bit LFSR sequence for twice the longest chain plus 64 cycles, and each
output bit is compared with the bit that entered its chain one chain length earlier. The netlist is
built with Verilator, which took 6 minutes to build about 100,000 cells and 1 second to run. With
``--simulator icarus`` the same run took 16 minutes.

The check shifts only. Capture, the clock gates' test pins in capture, and stuck-at coverage are not
tested, and inputs other than clocks, resets and scan are left open.

Clamp check
-----------

``scripts/check_clamps.py`` takes the switched domain as every cell under ``u_ch1/``, and every other
cell that is a member of region PD_CH1 or placed inside it. The flow adds buffers with names of their
own, and puts them into the region when their drivers are in the domain, so region membership finds
them. Clamp gates are left out of this and judged by their own placement.

For every net driven by a cell of the domain and loaded by a cell outside it, or by an output port,
each outside load must be a clamp: an AND2 cell under ``u_ch1_iso/``, or one of the flow's
``scan_out_clamp_*`` gates on the channel 1 scan outputs. The other input of the clamp is traced back
through cells of one input (buffers, inverters) and at most one gate of two inputs, and must reach the
register matching ``u_ch1_power/*iso*`` and, optionally, ``test_mode``. The enable is then evaluated
from the Liberty functions: with ``test_mode`` low it must be 0 when the register holds 1 and 1 when
it holds 0, and ``test_mode`` high must open the clamp. The clamp's output must not reach a second
clamp through buffers and inverters, and the clamp must be placed outside the region. Each violation is
reported with its net.

A database without a region or with unplaced clamps is checked by name alone, and the result says
``(clamp placement not checked)``. The check does not read supplies: that every cell of the region is
on ``VDD_CH1`` is held by the flow's own report.

X-propagation run
-----------------

``scripts/check_xprop.py`` builds the gate-level netlist with the bench in Icarus. It writes two files
for the bench into the work folder: the force list (every net driven by a cell of the domain, found as
in the clamp check) and the watch list (the output of every always-on register, latch, clock gate and
macro, and every output port bit).

``tests/xprop/mtp_xprop_tb.sv`` resets the block, reads ``ID``, programs HDM range 0 to channel 0 and
range 1 to channel 1 through the AHB port, and waits for ``CH1_STATUS`` to show ON. It then writes 32
lines on channel 0 and 16 on channel 1, and reads them back while writing 48 more, on both link ports
at once. After 24 of these requests have been accepted, ``pwr_ch1_good`` falls, and 4 core periods
later every net of the domain is forced unknown and held there. Channel 0 then reads back the lines
written across the loss, and 4 reads to channel 1 are completed locally. ``tests/xprop/mtp_xprop_dram.sv``
is the DRAM controller of each channel. It stores lines of banks 0 and 1, row 0, and returns both beats
of a read 6 cycles after the command. The channel 1 controller is reset by ``ch1_reset``.

The testbench fails when a request is not answered exactly once, when channel 0 data is wrong or
poisoned, when channel 1 data is neither right nor poisoned zeros, when a control output is unknown
at any time after reset, or when ``CH1_STATUS`` and ``ERR_STATUS`` do not show the rail loss at the
end. The same run is made twice, without and with the forcing. Uninitialised state makes some
always-on bits unknown in both runs (in the last run, registers of the channel 0 read buffer). An
unknown event (a watched bit that turns unknown after it has been known) that only the forced run
shows is a failure, reported with the net.

Bits that are never known in either run (2,364 of 14,954 in the last run) are not judged. The power-good synchronizer and the isolation register are
simulated without delays, so the 4 core periods of margin are not tested against a real slew of the
rail.

SLVT share and utilization
--------------------------

``scripts/check_vt.py`` counts the logic cells of the database by the flavour in the master name
(``_L``, ``_R``, ``_SL``). Taps, fill and decap cells and macros are not counted as cells. The SLVT
share must not exceed 32% (``CHECKS_SLVT_LIMIT``). Utilization is the area of logic cells, taps and
macros over the core area, held to ``MTP_UTILIZATION`` and ``MTP_UTILIZATION_TOLERANCE`` of
``flow/floorplan.mk``, the same figures as the floorplan check.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database to the settings of ``flow/config.mk``,
``flow/floorplan.mk`` and ``flow/place.mk``: outline and utilization, the keep-out with its blockage
and routing obstructions, pin edges, macro orientation, region PD_CH1 with its members and supply
rails, the scan chains against ``scan_chains.txt``, and the top routing layer. ``make check-floorplan``
(``mk/flow.mk``) runs it on ``3_place.odb``, or on the database that ``FLOORPLAN_DATABASE`` names. A
failing item with a row ``check_floorplan.KEY`` in signoff/pending is printed but does not fail the
run, and a row under which nothing fails is reported as stale.

CI runs the check and ``signoff run --early`` on ``3_3_place_legal.odb``, which ``make place-legal``
writes from the global placement with ``flow/place_legal.tcl`` in about a minute. The script runs the
placement stage's domain step and legalization, connects the supplies, and fails on a supply pin that
is open or on the wrong rail. It runs no resizing or timing repair. Note that the check fails on
``3_3_place_gp.odb`` itself, because global placement puts cells over the keep-out and across the
region edge and leaves its buffers out of the domain. The legalized database also puts every cell on
a row, so the tap rule of ``--early`` judges all of them.

``make check-floorplan-selftest`` applies each edit list ``tests/cases/floorplan_*.json`` to the
database and passes only when the check then fails: a channel 1 queue flop clocked from ``hclk``
fails the rules of chain 5, and a channel 0 macro turned to R180 fails the macro orientation.

In run ``ci_floorplan`` (commit 8f85089) every item passed on ``3_3_place_legal.odb`` with 28,964
cells in PD_CH1, none outside it, no always-on cell inside and none over the keep-out, and the self-test
failed both cases. On ``3_3_place_gp.odb`` the same check failed on 20 cells over the keep-out, 2,875
``u_ch1`` cells outside the region and 1,549 always-on cells inside it on the wrong rail
(runs/ci_floorplan.rst).
Clock skew and insertion delay
------------------------------

``scripts/check_clock_tree.py`` times the final database in OpenROAD with ``scripts/clock_tree.tcl``,
in one session for each of SS, TT and FF, because clock latencies mix between corners loaded in one
session. Each session reads the RVT, LVT and SLVT Liberty files of its corner, the macros' typical
views, the database, the corner's SPEF from sign-off's extraction and the constraints of the ``func``
mode with their 5% derates, and then propagates the clocks. A corner without its SPEF fails. When
sign-off's ``report.json`` lies beside the SPEF folder, it must list the database by its SHA-256
digest, so that the SPEF is known to belong to this layout.

The session lists the clock pin of every register, clocked or not, and every clock pin of a macro
(both clock pins of a byte-enable regfile). The arrival of a pin is the middle of its early and late
rising arrival, counted from the clock edge at the port, which is how sign-off measures port skew. It
includes the delay of the constraints' driving cell at the clock port. From these pins the session
walks the tree up to the ports, and every driver on the way must have extracted wires. A pin with no
clock or no arrival, as behind a clock gate whose output is open, fails the corner.

Pins are grouped by clock, domain (instances under ``u_ch1/`` in PD_CH1, all others in PD_TOP) and
kind. Each group is measured from a reference mean:

==============================  ==============================================
Group                           Measured from
==============================  ==============================================
``clk`` PD_TOP registers        their own mean
``clk`` PD_CH1 registers        their own mean
``clk`` registers of both       their own mean
``clk`` PD_TOP macros           the mean of the ``clk`` registers of PD_TOP
``clk`` PD_CH1 macros           the mean of the ``clk`` registers of PD_CH1
``hclk`` PD_TOP registers       their own mean
==============================  ==============================================

For every group and corner the check prints the insertion delay (earliest, mean and latest arrival),
the skew (latest minus earliest) and the distance of the earliest and latest pin from the reference
mean, and ends the line with PASS or FAIL. The bound is the specification's: every pin within 5% of
the period of the reference mean (``CHECKS_SKEW_PERCENT``) and a skew of at most twice that. The
line of the ``clk`` registers of both domains ends with REPORTED, since the specification bounds
each domain's tree only. The
macro lines are marked as estimates, because the load of a macro clock pin comes from the kit's
typical view at every corner. The figures go to ``clock_tree.csv`` in the work folder, one row for
each group and corner.

The check leaves out the skew between particular launch and capture registers, which sign-off's
setup and hold checks time, and the ``ch1off`` and ``shift`` modes.

Self-test
---------

``make checks-selftest`` runs every check on a bad input written for it in ``tests/cases`` and passes
only when each fails with the expected finding:

====================  ==========================================================  ===========================
Check                 Bad input                                                   Expected finding
====================  ==========================================================  ===========================
``xreset``            ``xreset_sync_ignores_reset/mtp_reset_sync.sv`` replaces    control outputs unknown
                      the reset synchronizer with one that never asserts
``handshake-check``   ``handshake_answer_rewritten/mtp_csr.sv`` sets the answer   answer word changed
                      word to 0 in core reset                                     before a taking edge
``handshake-check``   ``handshake_left_over_ack``: slave and register block       answers taken on a
                      without the synchronized tag and the drain after a fabric   left-over acknowledge,
                      reset                                                       one within 1,111 ps of a
                                                                                  change, part burst0 fails
``handshake-check``   ``handshake_core_reset_drop/mtp_ahb_slave.sv``: the slave   OKAY reads of another
                      without the drain after it sees the core not ready, which   register's value, request
                      restarts its tag at 0 meanwhile                             captured within 1,111 ps
                                                                                  of a change, left-over
                                                                                  takes, part burst4 fails
``scan-sim``          ``scan_broken_chain.v`` and ``.txt``: 8 short chains,       chains 3 and 6 wrong, the
                      chain 3 skips a flop, chain 6 has an inverter in a link     other six right
``clamp-check``       ``clamp_faults.v`` and ``.place``: one good crossing and    6 violations, one per
                      six faulty ones                                             faulty net
``xprop``             ``xprop_clamp_enable_unknown.txt`` also forces the clamp    unknowns reach always-on
                      enable net                                                  registers
``vt-report``         ``vt_over_limit.place``: 40% SLVT, 70% utilization          both figures fail
``clock-tree-check``  ``clock_tree_gate_open.tcl`` leaves the output of the       registers and macros of
                      channel 1 clock gate open in the final database (SS only)   PD_CH1 without a clock
====================  ==========================================================  ===========================

Last run
--------

``make -k checks`` ran as the last step of run ``signoff_core_reset`` (``make signoff`` at commit
de40bae) on its final database after the timing ECO with the functional ECO and the
threshold-voltage stage (``6_final.odb``, 121,763 cells; runs/signoff_core_reset.rst).

===================  ==================================================================  =========
Check                Figures                                                             Result
===================  ==================================================================  =========
``xreset``           4,346 samples over 400 cycles, 0 unknown; ``ch1_reset`` fell at     pass
                     58 ns (RTL)
``handshake-check``  all seven parts (figures above)                                     pass
``scan-sim``         8 chains of 2,568 (five), 2,109 (two) and 84 flops; every           pass
                     compared bit right
``clamp-check``      31,715 cells in the switched domain; 609 nets leave it through      pass
                     609 clamps
``xprop``            32,207 nets forced unknown at 445 ns; all 180 requests answered,    pass
                     94 on channel 0 after the loss; 54 unknown events in both
                     runs, 0 caused by the forcing
``vt-report``        14.0% SLVT of the logic cells, utilization 55.0%                    pass
``clock-tree-check`` ``clk`` registers too far from their domain's mean (below)          fail
===================  ==================================================================  =========

``clock-tree-check`` read the SPEF of that sign-off run, in a session per corner of about a minute,
with all 2,269 clock drivers on extracted wires:

==============================  ====================  ========================  =======================  =========
Group                           Skew, ps              Farthest from the         Insertion at SS, ps      Result
                                (SS / TT / FF)        mean, ps (SS / TT / FF)   (min / mean / max)
==============================  ====================  ========================  =======================  =========
``clk`` PD_TOP registers        125.3 / 109.4 / 98.7  +87.0 / +79.0 / +72.6     342.9 / 381.3 / 468.2    fail
``clk`` PD_CH1 registers        107.7 / 92.6 / 83.6   +70.7 / +64.1 / +60.1     377.0 / 414.0 / 484.7    fail
``clk`` registers of both       141.8 / 109.4 / 98.7  +95.4 / +75.7 / +71.8     342.9 / 389.4 / 484.7    reported
``clk`` PD_TOP macros           11.3 / 9.5 / 8.9      +8.3 / +6.2 / +5.6        378.3 / 384.9 / 389.6    pass
``clk`` PD_CH1 macros           12.5 / 10.4 / 9.2     +12.7 / +8.8 / +6.4       414.2 / 420.8 / 426.7    pass
``hclk`` PD_TOP registers       2.6 / 2.7 / 2.9       +1.5 / +1.5 / +1.6        74.4 / 75.6 / 77.1       pass
==============================  ====================  ========================  =======================  =========

The groups contain 12,842, 4,218 and 17,060 ``clk`` registers, 6 clock pins on each domain's five
macros and 86 ``hclk`` registers. The macro figures are estimates. The late registers are internal
ones, which no step after the route balances (signoff/pending). The database of run
``signoff_handshake`` gave the same results within 1 ps; in run ``eco_slew40`` both register groups
passed (+45.9 and +51.8 ps at SS).

``checks-selftest`` last ran on all of the cases it had then on the final database of run
``eco_slew40``, where each failed as it should; its three handshake cases ran again on the RTL of commit de40bae and
failed as they should (run ``handshake_core_reset``).
