Interface
=========

Sukhona-MTP takes CXL.mem M2S requests from one x8 link port, keeps each outstanding line in a hazard
tracker, queues the request for one of two DDR5 channel schedulers and returns S2M NDR and DRS
messages to the link. This page gives what you see at the ports and registers. Everything here is
binding for the RTL and for the testbench.

All link, channel and power ports are on the core clock ``clk`` (1.111 ns). The AHB-Lite port is on
the fabric clock ``hclk`` (2.5 ns), which is asynchronous to ``clk``. A transfer on a valid/ready port
happens at a rising edge where both are high. Once a sender raises valid, it holds valid and the
payload until the transfer. Every ready of the block is driven from a register, with no path from any
input.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================================
clk                in     1      Core clock, 900 MHz
rst_n              in     1      Core reset, active low, asynchronous assertion
hclk               in     1      Fabric clock, 400 MHz
hresetn            in     1      Fabric reset, active low, asynchronous assertion
test_mode          in     1      Tie to 0 in operation. 1 opens the clock gates, bypasses the reset
                                 synchronizers and releases the channel 1 clamps
scan_en            in     1      Scan shift enable, 0 in operation
scan_in            in     8      Scan chain inputs
scan_out           out    8      Scan chain outputs (0 in the RTL; the chains are stitched in the
                                 netlist)
=================  =====  =====  ==============================================================

Link request (M2S Req)
~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  =======================================================
Port                     Dir    Width  Description
=======================  =====  =====  =======================================================
m2s_req_valid            in     1
m2s_req_ready            out    1
m2s_req_opcode           in     4      MemOpcode, see `Opcodes`_
m2s_req_meta_field       in     2      Accepted and not used, because the device keeps no meta state
m2s_req_meta_value       in     2      Accepted and not used
m2s_req_tag              in     16
m2s_req_address          in     46     Host physical line address, HPA[51:6]
=======================  =====  =====  =======================================================

Link write (M2S RwD)
~~~~~~~~~~~~~~~~~~~~

A write line is two transfers, beat 0 and then beat 1. The header is taken from beat 0 and ignored on
beat 1. Beat 1 may follow beat 0 after any number of cycles, and the next write's beat 0 follows
beat 1.

=======================  =====  =====  =======================================================
Port                     Dir    Width  Description
=======================  =====  =====  =======================================================
m2s_rwd_valid            in     1
m2s_rwd_ready            out    1
m2s_rwd_opcode           in     4      MemOpcode, see `Opcodes`_
m2s_rwd_meta_field       in     2      Accepted and not used
m2s_rwd_meta_value       in     2      Accepted and not used
m2s_rwd_tag              in     16
m2s_rwd_address          in     46     HPA[51:6]
m2s_rwd_data             in     256    Bytes 0 to 31 of the line on beat 0, 32 to 63 on beat 1
m2s_rwd_byte_en          in     32     Byte enables of this beat (MemWrPtl only)
m2s_rwd_poison           in     1      Poison; the line is poisoned if either beat has it set
m2s_rwd_beat             in     1      0 or 1. The position of a transfer decides its beat,
                                       and a beat field that disagrees only sets ERR_STATUS
                                       bit 7. The link must never send one, because the
                                       writes after it stay paired by position until a core
                                       reset.
=======================  =====  =====  =======================================================

Link responses (S2M NDR and DRS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  =======================================================
Port                     Dir    Width  Description
=======================  =====  =====  =======================================================
s2m_ndr_valid            out    1
s2m_ndr_ready            in     1
s2m_ndr_opcode           out    3      Always Cmp (000)
s2m_ndr_tag              out    16     Tag of the request
s2m_ndr_devload          out    2      DevLoad, see `DevLoad`_
s2m_drs_valid            out    1
s2m_drs_ready            in     1
s2m_drs_opcode           out    3      Always MemData (000)
s2m_drs_tag              out    16
s2m_drs_data             out    256    Bytes 0 to 31 of the line on beat 0, 32 to 63 on beat 1
s2m_drs_poison           out    1      Poison of this beat as the DRAM returned it; the line
                                       is poisoned if either beat has it set
s2m_drs_devload          out    2
s2m_drs_beat             out    1      Beat 0 is always followed by beat 1 of the same line, with
                                       no other DRS transfer between them
=======================  =====  =====  =======================================================

DRAM channels
~~~~~~~~~~~~~

Channel 0 uses the prefix ``ch0_`` and channel 1 the prefix ``ch1_``. Each channel has a command
port to its DRAM controller and a read-return port from it. A read is one command transfer with
``last`` high. A write is two command transfers: the first carries the command and data bytes 0 to 31,
the second repeats the command and carries bytes 32 to 63 with ``last`` high. No other command of the
channel comes between them.

=======================  =====  =====  =======================================================
Port                     Dir    Width  Description
=======================  =====  =====  =======================================================
chN_cmd_valid            out    1
chN_cmd_ready            in     1      The controller applies DRAM timing and refresh by holding it low
chN_cmd_op               out    1      0 read, 1 write
chN_cmd_activate         out    1      1 when the bank must be opened at ``row`` first (row miss)
chN_cmd_bank             out    5      Bank, bank group in bits 4:2
chN_cmd_row              out    18
chN_cmd_column           out    5      Line within the row
chN_cmd_slot             out    6      Read: the read-return slot to use. Write: the write-buffer
                                       slot (for tracing only)
chN_cmd_data             out    256    Write data of this transfer, 0 on a read
chN_cmd_byte_en          out    32     Byte enables of this transfer, 0 on a read
chN_cmd_poison           out    1      Write: store the line as poisoned
chN_cmd_last             out    1      Last transfer of the command
chN_rd_valid             in     1
chN_rd_ready             out    1      Rises one edge after the link readies when the core
                                       leaves reset. ``ch1_rd_ready`` follows ``ch1_reset``
                                       inverted and one edge late, so it is low for one cycle
                                       after channel 1 turns ON and high for one cycle after
                                       isolation is set. A return taken in that high cycle is
                                       dropped.
chN_rd_slot              in     6      Slot from the read command
chN_rd_data              in     256    Beat 0: bytes 0 to 31, beat 1: bytes 32 to 63
chN_rd_poison            in     1
chN_rd_beat              in     1      The two beats of a slot may come in either order, and beats of
                                       different slots may interleave
ch1_reset                out    1      Reset for the channel 1 DRAM controller, active high. High in
                                       core reset and whenever channel 1 is not on
=======================  =====  =====  =======================================================

``activate`` is 0 only when the scheduler's open-row table holds ``row`` open in ``bank``. The
scheduler takes a row as open from the command that activated it until a command to another row of
that bank. The controller must therefore keep every row open that the commands left open: it closes
a row only to open another in the same bank, and after an all-bank refresh it activates again every
row that was open before the refresh, before it raises ``chN_cmd_ready``.

Power and configuration
~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  =======================================================
Port                     Dir    Width  Description
=======================  =====  =====  =======================================================
pwr_ch1_req              out    1      Enable of the channel 1 regulator
pwr_ch1_good             in     1      Power-good of ``VDD_CH1``, asynchronous
ahb_hsel                 in     1      AHB-Lite slave select
ahb_haddr                in     12
ahb_htrans               in     2
ahb_hwrite               in     1
ahb_hsize                in     3      Only 32-bit transfers (010) are supported
ahb_hwdata               in     32
ahb_hready               in     1
ahb_hreadyout            out    1
ahb_hrdata               out    32
ahb_hresp                out    1
=======================  =====  =====  =======================================================

Opcodes
-------

=========  ======  ==============================================================================
Port       Code    Handling
=========  ======  ==============================================================================
Req        0001    MemRd: read, answered by two DRS beats
Req        0010    MemRdData: as MemRd
Req        0000    MemInv: no DRAM access, answered by NDR Cmp
Req        1001    MemInvNT: as MemInv
Req        other   Unsupported: NDR Cmp, error logged, no DRAM access
RwD        0001    MemWr: write of the whole line, byte enables taken as all ones; NDR Cmp
RwD        0010    MemWrPtl: write of the bytes whose enables are set; NDR Cmp
RwD        other   Unsupported: both beats taken and dropped, NDR Cmp, error logged
=========  ======  ==============================================================================

Every request gets exactly one response: reads and MemRdData two DRS beats, all others one NDR. The
NDR of a write is sent once its second command transfer has been accepted by the DRAM controller.
A write that does not reach DRAM (unsupported opcode, decode miss, channel 1 not on) or that the
rail-loss clean-up completes may be answered before its beat 1 is taken.

Address decode
--------------

Four HDM ranges map the host physical address to a channel and a channel line address (CLA). Range
``i`` matches when it is enabled and ``HDM_BASE_i <= HPA[51:28] < HDM_LIMIT_i``. The lowest-numbered
matching range is used. With ``o = HPA[51:6] - (HDM_BASE_i << 22)`` as the line offset in the range:

* one-way: the channel is ``HDM_CTRL_i.target`` and ``d = o``;
* two-way with granularity ``g`` (256 B << g): the channel is ``o[2+g]``, and ``d`` is ``o`` with bit
  ``2+g`` removed, ``d = {o[45:3+g], o[1+g:0]}``.

``CLA = (HDM_DPA_i << 22) + d[27:0]``, taken modulo 2^28. The DRAM address is ``column = CLA[4:0]``,
``bank = CLA[9:5]`` and ``row = CLA[27:10]``. A request that no range matches is a decode miss: a read
gets two DRS beats of zero data with poison set, every other request gets NDR Cmp, and the error is
logged. Registers are written while traffic runs at your own risk: a request uses the ranges as they
are when it is decoded.

Ordering and hazards
--------------------

The hazard tracker holds every request from the cycle after it is accepted until its last response
beat has been accepted by the link. Requests enter the tracker in the order in which they were
accepted, one per cycle, and a request that cannot enter holds all later ones. A request cannot
enter while the tracker holds a request to the same channel and CLA (a line hit), while the tracker
bank of its CLA (``CLA[1:0]``) has no free entry, or while its channel has no queue credit. The
outcomes where requests meet:

==============================================  ===============================================================
Case                                             Outcome
==============================================  ===============================================================
Two requests to one line, one after the other    The second waits until the first's last response beat has
                                                 been accepted. A read after a write returns the written data,
                                                 a read before a write returns the old data.
Req and RwD to one line accepted in one cycle    The order between them is free. The Req/RwD arbiter
                                                 alternates, and either result is correct.
Requests to different lines                      Responses may come in any order.
Tracker bank full, or no queue credit            The request and every later one wait. Nothing is dropped.
Release and lookup of one line in one cycle      The lookup still sees the entry and waits one more cycle.
Write-buffer fill against write-data read        A fill of either beat holds back every write of that
                                                 channel for its cycle, and a read may be picked in that
                                                 cycle. Both complete.
Read-return fill against drain to the link       The fill goes first. ``chN_rd_ready`` never falls for it.
Late beat 1 of a write                           It is taken and stored even while the tracker is stalled,
                                                 so a later read of the line cannot block it. The write
                                                 is scheduled only once both beats are stored.
Oldest queued request against row hits           A scheduler issues row hits oldest first. The order ranks
                                                 the reads while a read-return slot is free, and the writes
                                                 with both beats stored in a cycle with no fill. After the
                                                 oldest request has been passed over 8 times while it could
                                                 issue, it issues next.
Commands while ``chN_cmd_ready`` is low          Up to three commands wait past the pick and keep their
                                                 order, because the output register holds one command and
                                                 the port register two transfers (a write is two). The
                                                 row-hit order applies to the requests still in the queue.
Decode miss to a line in the tracker             Decode misses are held like any request. All misses share
                                                 one key, so they are answered one at a time.
==============================================  ===============================================================

Latency and throughput
----------------------

Without contention, ``chN_cmd_valid`` rises 6 cycles after the edge at which a request (a write's
beat 0) was accepted, provided that a write's beat 1 follows in the next cycle. The block accepts one
request a cycle into its pipeline. It sustains one line every two cycles with reads and writes mixed
and both channels in use, when no line repeats among the outstanding requests.

DevLoad
-------

Each NDR and DRS carries DevLoad from the tracker occupancy (entries in use) as it was when the
response entered the block's output register, at most two cycles before it is presented:
Light (00) below ``T1``, Optimal (01) below ``T2``, Moderate (10) below ``T3`` and Severe (11) from
``T3``. The first level of this list whose threshold the occupancy is below applies, also when the
thresholds are out of order.

Channel 1 power
---------------

Channel 1 is in one of four states, shown in ``CH1_STATUS.state``.

* OFF: isolation is set, the channel 1 clock is stopped and its reset held, ``pwr_ch1_req`` is low and
  ``ch1_reset`` high. Every request that decodes to channel 1 is completed by the block (a read with
  two poisoned DRS beats of zero data, a write or other request with NDR Cmp) and logged.
* POWERING_UP: entered from OFF when ``CH1_CTRL.enable`` is 1 and the synchronized ``pwr_ch1_good``
  is low, so that a power-good left over from the last power-down is not taken for the new one.
  ``pwr_ch1_req`` rises, and once the
  synchronized ``pwr_ch1_good`` is high the clock runs with the channel's reset held for 16 cycles.
  The 16 queue credits and the 64 write-buffer slots of channel 1 are then restored, isolation is
  released and ``ch1_reset`` falls.
* ON: normal operation.
* GOING_OFF: entered from ON when software writes ``CH1_CTRL.enable`` to 0. Requests decoded to
  channel 1 from then on are completed by the block as in OFF. Requests decoded before still go to
  channel 1 and complete normally. When no channel 1 request is left between decode and release,
  isolation is set, the clock stopped, the reset applied, ``ch1_reset`` raised and ``pwr_ch1_req``
  dropped, and the state is OFF.

To take channel 1 offline without errors, reprogram the HDM ranges so that nothing decodes to channel
1, then write ``CH1_CTRL.enable`` to 0 and wait for OFF. After core reset ``CH1_CTRL.enable`` is 1, so
channel 1 powers up by itself once power-good is high.

Whether a channel 1 request goes to the channel or is completed by the block is decided when it is
decoded, so a request that waits at the tracker keeps that decision. Writing ``CH1_CTRL.enable`` during
GOING_OFF lets the channel reach OFF first and then power up again. Writing 0 during POWERING_UP
returns the channel to OFF at once, so a DIMM that never raises power-good can be given up.

Rail loss: when the synchronized ``pwr_ch1_good`` is low in ON or GOING_OFF, or in POWERING_UP after it
has been seen high, isolation is set at the next edge, the state becomes OFF, ``pwr_ch1_req`` falls, ``ch1_reset`` rises, ``CH1_CTRL.enable`` is
cleared and the error is logged. Every channel 1 request whose response the block does not yet hold
is then completed by the block: reads with two poisoned beats of zero data, writes with NDR Cmp and a
logged error (the write may or may not have reached DRAM). A response that the block already holds
is sent once, and a DRS whose beat 0 has been sent ends with beat 1 poisoned. Channel 0 and the link
keep full function throughout. A channel 1 request in the decode stage when isolation is set is
completed by the block in the same way. The board must drop ``pwr_ch1_good`` at least 4 core periods
(4.444 ns) before ``VDD_CH1`` leaves its range, which covers the two-flop synchronizer, the
isolation register and the clamp delay.

Resets
------

==========================  ==========================================================================
Event                       Behaviour
==========================  ==========================================================================
``rst_n`` falls             At once, with no clock edge: ``m2s_req_ready``, ``m2s_rwd_ready``,
                            ``s2m_ndr_valid``, ``s2m_drs_valid``, ``chN_cmd_valid`` and ``chN_rd_ready``
                            fall, ``pwr_ch1_req`` falls and ``ch1_reset`` rises. All outstanding
                            requests are dropped without response, and every register returns to its
                            reset value. The DRAM controllers must be reset with ``rst_n``.
``rst_n`` rises             The core logic leaves reset at the second ``clk`` edge after, and the link
                            readies rise with it. A request accepted at the next edge is handled
                            normally (with the ranges at reset, as a decode miss). Channel 1 then powers
                            up as described above.
``hresetn`` falls           The AHB slave returns to idle at once, ``ahb_hreadyout`` is high and no
                            transfer is taken. A register write that had already been passed to the core
                            side may or may not take effect. Link traffic is not affected.
``hresetn`` rises           The slave takes a transfer from the third ``hclk`` edge after. A register
                            access taken before the tenth edge waits (``ahb_hreadyout`` low) and
                            crosses to the core side at that edge, so that an access which the reset
                            cut has left the core side first.
AHB access in core reset    An access in core reset, or met by one, ends with an ERROR response. An
                            access whose answer the slave takes within two ``hclk`` periods and one
                            ``clk`` period after the core reset starts may instead end with OKAY and
                            its own read data (a write then has taken effect before the reset). An
                            access whose address phase the slave takes up to 30 ns after ``rst_n``
                            rises may also end with ERROR, though the reset neither held nor met it:
                            the slave learns of a core reset only through its readiness synchronizer,
                            and the core is ready again only once it has seen the request that the
                            reset met fall (a write so ended may have taken effect). After the slave
                            has seen the core not ready, an access crosses to the core side no
                            earlier than the seventh ``hclk`` edge after the last edge at which it
                            saw the core not ready, and waits until then, so that the answer to a
                            request that the slave dropped has passed first. An answer is never
                            taken for another access than its own.
==========================  ==========================================================================

Registers
---------

The registers are 32 bits wide, on word addresses of the AHB port, and live in the core domain. An
access waits (``ahb_hreadyout`` low) while it crosses to the core domain and back, about 6 ``hclk``
cycles. A transfer with ``ahb_hsize`` other than 010 gets an ERROR response. ``ahb_haddr[1:0]`` is ignored, and
SEQ and NONSEQ transfers are handled alike. Reading an
address that holds no register gives 0, and a write there is ignored. Fields not listed read 0, and
writes to them are ignored. Every writable field lies in bits 23:0, so ``ahb_hwdata[31:24]`` is never read.

======  ============  ======  ===========  =============================================================
Offset  Name          Access  Reset        Fields
======  ============  ======  ===========  =============================================================
0x000   ID            RO      0x4D545001
0x004   CH1_CTRL      RW      0x00000001   [0] enable: 1 to have channel 1 on, 0 to take it offline
0x008   CH1_STATUS    RO      0            [1:0] state (0 OFF, 1 POWERING_UP, 2 ON, 3 GOING_OFF),
                                           [2] synchronized power-good, [15:8] channel 1 requests
                                           (including those that the block completes itself)
                                           between decode and release (saturates at 255)
0x00C   DEVLOAD       RW      see fields   [7:0] T1, [15:8] T2, [23:16] T3; the reset values are a quarter,
                                           half and three quarters of ``TRACKER_ENTRIES``
                                           (0x0024180C at 48)
0x010   TRACKER       RO      0            [7:0] entries in use
0x020   ERR_STATUS    RW1C    0            [0] decode miss, [1] unsupported opcode, [2] request completed
                                           because channel 1 was not on, [3] channel 1 rail lost,
                                           [4] write completed by rail-loss clean-up,
                                           [5] channel 0 read return to a slot not reserved or a beat
                                           received twice, [6] the same for channel 1,
                                           [7] RwD beat field out of order. A request logs one
                                           error, the first that applies of decode miss,
                                           unsupported opcode and channel 1 not on. An error in
                                           the cycle of a clear stays set.
0x024   ERR_FIRST     RO      0            [3:0] number of the first ERR_STATUS bit set since
                                           ERR_STATUS was last all clear, plus 1; [31:16] its request
                                           tag where it has one. It reads 0 while ERR_STATUS is all
                                           clear.
0x028   ERR_COUNT     RO      0            [15:0] errors logged since reset, saturating. Each write
                                           that a rail-loss clean-up completes counts as one, so n
                                           writes give n + 1 with the rail loss itself.
0x100   HDM_BASE_i    RW      0            [23:0] HPA[51:28] of the range start; i = 0 to 3 at
        + 0x10 i                           0x100, 0x110, 0x120, 0x130
0x104   HDM_LIMIT_i   RW      0            [23:0] HPA[51:28] of the range end, exclusive
0x108   HDM_CTRL_i    RW      0            [0] enable, [1] two-way, [4:2] granularity g (0 to 4; 5 to 7
                                           act as 4), [8] target channel for one-way
0x10C   HDM_DPA_i     RW      0            [5:0] CLA[27:22] at the range start
======  ============  ======  ===========  =============================================================

``CH1_CTRL.enable`` is cleared by the block on rail loss. Errors that occur in one cycle set their
bits together, and ERR_FIRST then takes the lowest.
