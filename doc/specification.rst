Specification
=============

Sukhona-MTP is the CXL.mem request and response path of a Type-3 memory-expansion controller with one
x8 CXL port and two DDR5 channels. It takes M2S Req and RwD messages from the link, decodes their host
addresses through four HDM ranges, holds every outstanding line in a banked hazard tracker, queues
each request for one of two channel schedulers and returns NDR and DRS messages to the link. It is
built flat in ASAP7 as one level, ``mtp``, on a 900 MHz core clock, with channel 1 on a supply that the
board can cut.

The ports, registers and the behaviour you see at them are in :doc:`interface`. The units and the
signals between them are in :doc:`microarchitecture`, the protocol model in :doc:`protocol_model`, and
what the chip must provide in :doc:`integration`.

Function
--------

============================  ====================================================================
Item                          Value
============================  ====================================================================
Link data path                256 bits a cycle, a 64-byte line in two beats
Address decode                four HDM ranges, one- or two-way channel interleave, 256 B to 4 KB
Hazard tracker                ``TRACKER_ENTRIES`` = 48 entries in 4 banks, one lookup and allocate a
                              cycle, two releases a cycle
Channel scheduler             16-entry queue, open-row table of 32 banks, row hits oldest first,
                              starvation limit of 8 passes
Buffers per channel           write data 2 x 64x256, byte enables 1 x 64x64 (1R1W), read return
                              2 x 64x256
Throughput                    one line every two cycles, reads and writes mixed
Latency                       6 cycles from request acceptance to ``chN_cmd_valid``, 7 allowed
============================  ====================================================================

Size
----

The plan counted about 50,000 cells. Synthesis of the 48-entry tracker gives 108,036 kit cells and
the ten macros (``make synth``, netlist of run ``eco_slew40``), because every data path is 256 bits
wide and each channel keeps its queue, open-row table and read-return slots in registers. The
specification's ceiling is 216,000 cells, twice this count. Placement, the clock tree, repair and the
ECO bring the final database to about 120,000 cells.

=====================  ==========  ===================================================
Unit                   Cells       Contents
=====================  ==========  ===================================================
``u_ingress``          6,547       Req and RwD port registers, skid buffers, arbiter
``u_decode``           4,029       HDM decode, write-slot free lists, beat-0 fill
``u_tracker``          14,675      48-entry banked hazard tracker
``u_ch0``              29,154      queue 13,783, read buffer 11,250, command output
                                   2,705, write buffer 1,414, macros
``u_ch1``              28,754      queue 13,413, read buffer 11,220, command output
                                   2,705, write buffer 1,414, macros
``u_ch0_port``         4,412       channel 0 command skid and read-return port register
``u_ch1_port``         4,412       the same for channel 1
``u_ch1_iso``          607         clamps of the channel 1 outputs
``u_ch1_power``        89          power sequence, isolation register, clock gate
``u_response``         12,240      NDR and DRS selection, DRS line assembly, DevLoad
``u_csr``              2,691       registers and error log
``u_ahb``              415         AHB-Lite slave and handshake
resets and top         21          two reset synchronizers, ties
Total                  108,046     including the ten macros
=====================  ==========  ===================================================

Clocks and modes
----------------

=======  ==========  =======  ============================================================
Clock    Period      Source   Use
=======  ==========  =======  ============================================================
clk      1.111 ns    port     core: link, tracker, schedulers, response, registers
hclk     2.5 ns      port     fabric: AHB-Lite slave only
=======  ==========  =======  ============================================================

The two clocks are asynchronous. Four signals cross between them, each through a two-flop
synchronizer: the register request from ``hclk`` to ``clk``, and the acknowledge, the answer's tag and
the core's readiness back. The core is not ready from a core reset until the request falls. Each
request carries a one-bit tag, which the core returns as the answer's tag. That tag changes one core
period before the acknowledge rises and stays until a period after it falls, and the slave takes an
answer only when the synchronized acknowledge and tag both show its own request, so an acknowledge
left over from a request that a reset cut is never taken. A request that the slave drops without its
answer, at a fabric reset or when it sees the core not ready, may already have been taken by the
core, which is ready again as soon as it sees the request low. The slave then raises no request
before the tenth ``hclk`` edge after ``hresetn`` rises, or the seventh after the last edge at which it
saw the core not ready, seven periods or more after it dropped the request, by which time the core
has answered the dropped request and that answer has passed the synchronizer. The core then serves each request once. The tag changes
only when the slave takes a transfer for the core, so a new request never carries the tag of one
that was dropped; it starts from 0 in a fabric reset, two ``hclk`` periods or more after the request
fell. The tag, address and write data are held stable in registers while the request crosses and
while the core may still capture a dropped request, and the read data from their load, when the
acknowledge rises, until the next request.
``pwr_ch1_good`` enters the core domain through a two-flop synchronizer. Each crossing is bounded to
one core period, 1.111 ns, and the answer's tag to half of one, so that a new tag reaches its
synchronizer before the acknowledge that goes with it.

The channel 1 clock comes from an always-on clock gate in ``u_ch1_power``, which is closed while
channel 1 is not on. The timing modes are ``func`` (everything on), ``ch1off`` (channel 1 isolated, by
case analysis on the isolation register) and ``shift`` (scan shift, both clocks at 10 ns).

Power intent
------------

==========  ==========  ===================================================================
Domain      Supply      Contents
==========  ==========  ===================================================================
PD_TOP      VDD         everything but ``u_ch1``, including the clamps ``u_ch1_iso`` and the
                        channel 1 port registers
PD_CH1      VDD_CH1     ``u_ch1``: channel 1 scheduler, queue, buffers and its five macros
==========  ==========  ===================================================================

``VSS`` is shared. The legal states are ALL_ON and CH1_OFF, and the UPF is ``upf/mtp.upf``. The
library has no isolation cells, so every output of ``u_ch1`` passes a kit AND2 cell in ``u_ch1_iso``,
in always-on rows outside the region, enabled by the always-on isolation register. No state is
retained: channel 1 always restarts from reset. The practice follows the isolation and power-state
sections of *Low-Power SoC Design Practice* ("Power Gating with UPF", "Isolation Cells", "Power State
Table").

Scan
----

Full scan with the kit's SDFH flops, inserted and stitched by the project's own script after
synthesis. Eight chains: chains never mix ``clk`` and ``hclk`` or the two domains, the chains of
``u_ch1`` start at a scan input and leave through clamps, and the asynchronous flops of the reset
synchronizers stay off the chains. ``test_mode`` opens the clock gates, bypasses the reset
synchronizers and releases the clamps.

Floorplan
---------

The outline is sized from the synthesized area at the utilization target. The floorplan run of the
48-entry design (``make floorplan``, flow log ``2_1_floorplan`` of run ``eco_slew40``) gives:

=================================  ====================================================
Item                               Value
=================================  ====================================================
Standard cells after synthesis     14,610 um2, with about 363 um2 of taps
Macros                             12,917 um2 (eight 64x256, two 64x64)
Core at 52% utilization, 1.3:1     264.06 x 203.04 um (53,615 um2)
Die                                266.22 x 205.20 um (54,628 um2, at most 54,650)
Keep-out (25 x 25 um)              x 147.3 to 172.3 um, y 49.2 to 74.2 um, centred at 60% of the
                                   width and 30% of the height; placement and M1 to M7 blocked
PD_CH1 region                      x 156.3 to 253.9 um, full core height, 51% filled
Always-on east strip               11.0 um between the region and the east edge
Macro pin channel                  16 um between facing columns; the hold buffers for 264
                                   inputs of one macro need about 12 um
=================================  ====================================================

The link logic sits along the west edge, with the ingress and response next to the link pins. The
channel 0 macros stand in two facing columns starting at x 21 um and y 13 um, with the channel 0
port registers between them and the south edge. The tracker sits north of them, between the link
and both channels. Channel 1's macros stand above the keep-out inside its region, facing each other
across the pin channel, with its regfile and scheduler south of them and east of the keep-out.
The registers, the AHB slave and the power control sit at the north centre, near their pins.
Macros are placed by script in R0 (pins west) or MY (pins east), so that their pins face the logic
that serves them.

======  ===================================================  =========
Edge    Ports                                                Layer
======  ===================================================  =========
west    ``m2s_*``, ``s2m_*`` (738 pins)                      M4
south   ``ch0_*`` (594 pins)                                 M5
east    ``ch1_*`` (595 pins)                                 M4
north   ``ahb_*``, clocks, resets, ``pwr_*``, test, scan     M5
======  ===================================================  =========

Clock tree
----------

``clk`` is built as three trees by the flow's clock tree step (``make cts``, ``flow/cts_pre.tcl`` and
``flow/cts_post.tcl``). The register tree serves every always-on register from the ``clk`` pin. The
channel 1 tree starts at the always-on clock gate ``u_ch1_power/u_clock_gate/u_icg`` and serves the
registers of ``u_ch1``. The tree builder puts the clock gate at the centre of its registers, and the
domain step then moves it just across the nearest edge of the region, where it stays always-on. As
soon as the tree is built, every buffer below the gate joins PD_CH1 and ``VDD_CH1``, since all of its
registers are in the domain, and stays where the builder put it. Always-on tree buffers that the
builder put inside the region go just across the nearest edge. ``hclk`` has its own small tree. The
ten macros are taken off the trees while they are built. Afterwards each macro clock pin gets a
``BUFx12`` of its own just outside the macro's halo beside the pin, fed from the input net of the
nearest leaf buffer of its own tree. The pin then arrives with the registers beside it instead of
early on a macro tree, and its 25 fF load stays off the leaf nets. Hung on a leaf net directly, the
two clock pins of a byte-enable regfile gave that leaf's registers up to 103 ps of clock slew at TT
(run ``signoff_packed``). The always-on strip east of the region gets a branch of its own, because
the region's rows take no always-on buffer and the builder drove the strip's leaf buffers across the
region from the west. After the tree is built, the strip's 109 leaf buffers are moved onto five band
buffers in the strip, one for each 40 um of its height, which one more strip buffer drives across
the region. That buffer is fed from the net of the old path that brings the strip's mean arrival
closest to the mean of all registers (``clknet_2_3_0_clk_regs``). Clock wires are estimated on M5,
with the kit's M5 resistance in place of the platform's average, and clock nets are routed on M4 to
M7, whose resistance is at most that of M5. Tree buffers are LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``.

Measured on the database after the tree and its timing repair (run ``signoff_tree``, flow log
``4_1_cts`` and the report ``mtp_cts_tree_repaired.rpt``, with the flow's estimated wires):

==========================  ======================================================
Item                        Value
==========================  ======================================================
Channel 1 tree              936 buffers below the clock gate, all in PD_CH1
Clock gate                  clock pin at 139 ps at SS
``clk`` latency at SS       350 ps to 518 ps (``u_ch1/u_read_buffer`` registers last)
``clk`` skew                168.1 ps at SS, 100.5 ps at FF
Strip registers             mean arrival 8.3 ps before the mean of all registers
``hclk``                    73 to 88 ps at SS, 15 ps of skew
Hold buffers                6,641 from the repair after the tree
==========================  ======================================================

Balancing the gated tree against the register tree is open work. At SS the latest register is in
``u_ch1/u_read_buffer``, at FF in ``u_ingress``.

Port registers must arrive within 55.55 ps of the mean clock arrival over all registers on ``clk``
(sign-off's rule, 5% of the period), and the flow keeps them 5 ps inside it. After the tree, a leaf
net whose port registers lie too early gets a ``BUFx4`` in front of its leaf buffer, and one whose
port registers lie too late has its leaf buffer fed from one level up. The window at the tree's
estimate is 26 ps early and 39 ps late, 50.5 ps less the change from that estimate to the extracted
routed tree, which lay between -23.5 and +11.2 ps (run ``port_skew_probe``). The ECO repeats the step
on the extracted routed database with a window of 44 ps. Channel 0's read-return port registers sit
near the root, and most of the delay buffers serve their leaves.

The clock tree has no skew budget of its own, so each domain's tree is held to the rule that sign-off
applies to the port registers, extended to every register: at SS, TT and FF, each clock pin must
arrive within 5% of its clock's period of the mean arrival of its group, which is 55.55 ps for
``clk`` and 125 ps for ``hclk``. The spread from the earliest to the latest pin of a group is then at
most 10% of the period (111.1 ps and 250 ps). The groups are the registers of each domain and the
macros of each domain, which are measured from the mean of their domain's registers because their
buffers put them beside those registers. The ``clk`` registers of both domains together are reported
without a bound. The channel 1 tree starts at its clock gate and is balanced on its own, so its
registers arrive later on average than those of the register tree, and the paths between the two are
timed by sign-off's setup and hold checks. Insertion delay is not bounded, since the port budgets
count from the mean arrival and the crossings ignore clock latency.

Supply
------

Bumps sit on a 40 um grid in a checkerboard of power and ``VSS``: 13 ``VDD``, 5 ``VDD_CH1`` (those
over the region) and 17 ``VSS``. The array is pushed east until its last column stands over the
always-on strip, so that the strip has its own ``VDD`` and ``VSS`` bumps. Each domain has its own grid:
M1 and M2 rails, M5 and M7 straps, M6 straps, and an M8 and M9 mesh. ``VDD`` and ``VSS`` cross the
region on the M8 tracks that its grid leaves free, which also joins the two grounds. M8 straps are
2.0 um wide, the deck's maximum. Each byte-enable regfile gets M5 straps every 1.08 um over its M4
supply pins, one more M6 strap of each net between the grid's, and M7 straps beside the grid's pair,
because a regfile draws about 5 mW on 8.4 um of width. One more M5 pair stands half a strap pitch in
from the east edges of the core and of the region, where the regular pairs end. Signals route on M2
to M7. Run ``ir_trial_m8`` measured 1.25% on ``VDD``, 1.78% on ``VDD_CH1`` and 1.89% on ``VSS`` with
this grid, on the placed and routed cells of run ``eco_slew40``.

Budgets
-------

=====================================  ==================================================================
Budget                                 Derivation
=====================================  ==================================================================
Core setup at SS                       1,111 ps less 33 ps uncertainty leaves 1,078 ps; 5% late and early
                                       derates on cells and nets, 10% on the typical-only macros (about
                                       22 ps on their 218 ps clock to output)
Hold at SS and FF                      8 ps uncertainty, 5% derates
Fabric                                 2,500 ps less 75 ps; the AHB ports take 1,000 ps on each side
Link ports                             450 ps outside, from the mean clock arrival at the port registers,
                                       so about 600 ps remain inside for a port register and its wire
DRAM channel ports                     550 ps outside, about 500 ps inside
Crossings                              every clock-domain crossing and asynchronous input bounded to
                                       1,111 ps
Static IR drop                         3% at 1.25 times peak power is 2.4% at the peak workload, per rail;
                                       the block is flat, so all of it is the block's
Macro power for IR                     2.0 mW per active 64x256 macro, 0.8 mW per 64x64 macro
SLVT                                   at most 32% of cells
=====================================  ==================================================================
