Microarchitecture
=================

This page describes the units behind the ports of :doc:`interface` and the signals between them. The
top module is ``mtp`` with the parameter ``TRACKER_ENTRIES`` (48, set after trial synthesis, allowed 48 to 80 in steps of 4;
``TID_W = $clog2(TRACKER_ENTRIES)``). Common constants are in the package ``mtp_pkg``.

Units
-----

=============  ================  =======  ===================================================================
Instance       Module            Domain   Job
=============  ================  =======  ===================================================================
u_rst_core     mtp_reset_sync    top      Core reset synchronizer; its output also gates the link and channel
                                          readies and valids
u_rst_fabric   mtp_reset_sync    top      Fabric reset synchronizer (``hclk``)
u_ingress      mtp_ingress       top      Req and RwD port registers with skid buffers, Req/RwD arbiter,
                                          beat-1 path to the write buffers
u_decode       mtp_hdm_decode    top      HDM decode, DRAM address, write-slot free lists, decode register
                                          and beat-0 fill
u_tracker      mtp_tracker       top      Four banks of ``TRACKER_ENTRIES/4`` entries, lookup and allocate in
                                          one cycle, queue credits, entry state
u_ch0          mtp_channel       top      Channel 0 scheduler and buffers
u_ch1          mtp_channel       PD_CH1   Channel 1 scheduler and buffers
u_ch1_iso      mtp_ch1_clamp     top      One kit AND2 per output bit of ``u_ch1``
u_ch0_port     mtp_channel_port  top      Channel 0 command skid, read-return port register, write-done event
u_ch1_port     mtp_channel_port  top      The same for channel 1, flushed while channel 1 is isolated
u_ch1_power    mtp_ch1_power     top      Channel 1 power sequence, isolation register, clock gate, reset,
                                          power-good synchronizer
u_response     mtp_response      top      NDR and DRS selection, DRS line assembly, DevLoad, release
u_ahb          mtp_ahb_slave     hclk     AHB-Lite slave and request/acknowledge handshake
u_csr          mtp_csr           top      Registers, error log
=============  ================  =======  ===================================================================

Wrappers: ``mtp_sram_64x256`` (around ``fakeram7_64x256``), ``mtp_regfile_64x64`` (around
``fakeregfile_64x64``), ``mtp_clock_gate`` (around ``ICGx1_ASAP7_75t_R``), ``mtp_sync`` (two flops),
``mtp_reset_sync`` (two ``DFFASRHQNx1_ASAP7_75t_R`` flops with asynchronous set and reset, and a
``test_mode`` bypass). Every kit cell in the RTL sits in a wrapper. The macros' behavioural models are in
``rtl/models/`` and are used by simulation only.

Pipeline
--------

Counted in edges from the edge at which a request is accepted into its port register (edge 0):

=====  ============================  =====================================================================
Edge   Register                      Work in the cycle before it
=====  ============================  =====================================================================
0      port (u_ingress)              accepted into the port register or the skid buffer
1      decode (u_decode)             Req/RwD arbiter, range match, channel, CLA, write slot from the free
                                     list of the decided channel
2      tracker (u_tracker)           lookup of the bank, allocate, credit; ``enq_*`` registered toward the
                                     channel. Beat 0 written into write-data macro A at this edge
3      queue (u_chN)                 entry written, row-hit flag from the open-row table or from a pick of
                                     the same bank in the same cycle. Beat 1 written into macro B (when
                                     it followed in the next cycle)
4      pick (u_chN)                  oldest eligible row hit, else oldest eligible; open-row table and hit
                                     flags of the bank updated; macros A, B and the byte-enable regfile
                                     read at the picked slot
5      channel output (u_chN)        command and both data beats registered
6      port (u_chN_port)             command skid register, after the clamp for channel 1; ``chN_cmd_valid``
=====  ============================  =====================================================================

A stall at the tracker holds the decode register, and the arbiter then takes nothing, so the port
registers hold and the skid buffers fill. Each link port's ready is the registered "skid empty".

Internal interfaces
-------------------

Names are given at the receiving unit; ``N`` is 0 or 1. All are single-cycle signals on ``clk``
driven from registers unless marked comb.

Ingress to decode
~~~~~~~~~~~~~~~~~

``in_valid``, ``in_write``, ``in_opcode[3:0]``, ``in_tag[15:0]``, ``in_address[45:0]``,
``in_data[255:0]``, ``in_byte_en[31:0]``, ``in_poison`` (from the arbiter, comb from the port
registers) and ``in_take`` back (comb: the decode register loads). For a write this is beat 0; the
byte enables are already forced to all ones for MemWr.

Beat-1 path. Decode keeps one register ``b1_dest_valid``, ``b1_dest_channel``, ``b1_dest_slot``,
``b1_dest_drop``, set when a write's beat 0 enters the decode register. Ingress moves a beat 1 at the
head of the RwD port into its own fill register once ``b1_dest_valid`` is set and clears it
(``b1_taken``). That register drives ``fill1_*`` of the destination channel (nothing when drop is set),
one cycle, and never in a cycle in which the same channel has ``fill0_valid``: beat 1 then waits a
cycle. Beat 1 of a write therefore never waits for the tracker.

Decode to tracker (decode register)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lk_valid``, ``lk_channel``, ``lk_cla[27:0]``, ``lk_write`` (RwD write), ``lk_local`` (no DRAM access:
decode miss, unsupported, MemInv), ``lk_local_read`` (a read answered by poisoned data), ``lk_error[2:0]``
(ERR_STATUS bit to log at allocation, 0 for none: decode miss, unsupported),
``lk_tag[15:0]``, ``lk_wslot[5:0]``, and ``lk_stall`` back (comb). For a decode miss the key is channel 0
and CLA 0. Decode makes a channel 1 request local, with no write slot and ERR_STATUS bit 2, when
``ch1_avail`` is low as it is decoded. A channel 1 request decoded while ``ch1_avail`` was high goes to
the channel even in GOING_OFF, with a credit. While ``ch1_iso`` is high the tracker makes a channel 1
request in the decode register local (a write with ERR_STATUS bit 4); its write slot comes back with
the reload at power-up.

Beat-0 fill: while the decode register holds a DRAM write whose beat 0 is not yet written, decode
drives ``fill0_valid``, ``fill0_slot``, ``fill0_data``, ``fill0_byte_en``, ``fill0_poison`` to its
channel for exactly one cycle.

Write-slot free list: a 64-bit free vector per channel in decode. ``wfree_valid``/``wfree_slot`` from
each channel return slots. ``ch1_reload`` sets all 64 channel 1 slots free. A write that finds no free
slot waits in decode (it cannot happen with 16 credits, but is handled).

Tracker to channel
~~~~~~~~~~~~~~~~~~

``enq_valid``, ``enq_tid``, ``enq_write``, ``enq_bank[4:0]``, ``enq_row[17:0]``, ``enq_column[4:0]``,
``enq_wslot[5:0]`` (registered at edge 2). Credits: 16 per channel in the tracker, one taken at
allocation, one returned by ``credit_return`` from the channel at each pick. Channel 1 credits are
ignored while ``ch1_iso`` is high and set to 16 by ``ch1_reload``.

Tracker entry
~~~~~~~~~~~~~

Per entry: state, channel, CLA, tag, read/write. States:

======  =====================================================================================
State   Meaning
======  =====================================================================================
FREE    unused
CHAN    handed to its channel, nothing of its response is in always-on registers
NDRQ    NDR due (write done, local write, MemInv, unsupported)
NDRS    NDR taken by the response unit
LDRQ    poisoned DRS due (local read)
DRSS    DRS taken by the response unit (channel data captured, or local)
======  =====================================================================================

Events, all applied at the same edge, at most one per entry in a cycle by construction; where two
could meet on one entry, the one listed first wins:

1. ``wdone_valid``/``wdone_tid`` from each ``u_chN_port``: CHAN to NDRQ.
2. ``drs_cap_valid``/``drs_cap_tid`` from the response unit for each channel (beat 0 captured in an
   always-on register): CHAN to DRSS.
3. ``ndr_take``/``ndr_take_tid``: NDRQ to NDRS. ``ldrs_take``/``ldrs_take_tid``: LDRQ to DRSS.
4. ``ndr_release``/``ndr_release_tid`` and ``drs_release``/``drs_release_tid``: NDRS or DRSS to FREE,
   at the end of the cycle.
5. Allocate: FREE to CHAN, NDRQ or LDRQ.
6. Clean-up, every cycle while ``ch1_iso`` is high: a channel 1 entry in CHAN goes to LDRQ (read) or
   NDRQ (write, with ERR_STATUS bit 4).

Outputs to the response unit: ``ndrq_vec``, ``ldrq_vec`` (one bit per entry), ``entry_tag`` (all tags,
flat), ``occupancy``. To the power unit: ``ch1_busy`` (a channel 1 entry in use, or a channel 1
request in the decode register).

Channel outputs (clamped for channel 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Command: ``out_valid``, ``out_op``, ``out_activate``, ``out_bank``, ``out_row``, ``out_column``,
  ``out_slot``, ``out_data[255:0]``, ``out_byte_en[31:0]``, ``out_poison``, ``out_last``, ``out_tid``;
  ``out_ready`` back from the port skid (registered "skid empty").
* DRS stream: ``drs_valid``, ``drs_tid``, ``drs_data[255:0]``, ``drs_poison``, ``drs_last`` (beat 1);
  ``drs_ready`` back from the response unit (registered). A line's two beats leave in order.
* Events: ``credit_return``, ``wfree_valid``/``wfree_slot``, ``err_return`` (return to a slot not
  reserved, or a beat received twice).

Channel inputs: ``enq_*``, ``fill0_*``, ``fill1_*``, ``rd_valid``/``rd_slot``/``rd_data``/``rd_poison``/
``rd_beat`` from the port register (no backpressure), ``out_ready``, ``drs_ready``.

Channel internals
~~~~~~~~~~~~~~~~~

* Queue: 16 entries, each with tid, write, bank, row, column, write slot, row-hit flag and data-ready
  flag (write: both beats stored). A pick of bank b and row r sets the hit flag of every queued entry
  of bank b to (row == r) and records r in the open-row table; an entry written in the same cycle
  compares against r.
* Pick: eligible entries are reads while a read-return slot is free, and writes with data ready in a
  cycle with no fill to macro A or B. The pick takes the oldest eligible row hit, else the oldest
  eligible entry. A counter of picks that passed over an eligible oldest entry forces that entry at 8.
  The pick needs the output register free or leaving; a write holds it for two transfers.
  Because the fill signals come from the decode unit's register across the die, the pick is found
  twice in parallel, once as if a fill were on and once as if none were, and the fill only selects
  between the two results. This is the same function as masking the write entries first
  (``make pick-equiv`` proves the queue's registers and outputs equal to the earlier form).
* Read-return slots: a 64-bit free vector, a slot reserved at the pick of a read and freed when its
  second DRS beat leaves; per slot the tid and two received-beat bits. A beat for a free slot or a
  beat already received is dropped with ``err_return``. When both beats are in, the slot enters a
  64-deep FIFO of complete lines. The drain reads macro C (beat 0) and macro D (beat 1) of the head
  slot, each in a cycle in which that macro is not being filled, and sends both beats in order.
* Write data: macro A holds beat 0 and macro B beat 1 of each write slot; the regfile holds the byte
  enables (low half beat 0, high half beat 1, by its write mask); a poison bit and a line-complete bit
  per slot in flops.

Response unit
~~~~~~~~~~~~~

Inputs per channel: the DRS stream into a two-entry always-on skid with registered ready. NDR: a
round-robin pick over ``ndrq_vec``; DRS: round-robin at line granularity among channel 0, channel 1
and local reads (``ldrq_vec``). A channel 1 line whose beat 1 is not in the skid while ``ch1_iso`` is
high is finished with a poisoned zero beat. Each link output has a two-entry skid with registered
ready toward the selection logic. Releases go to the tracker when the NDR, or DRS beat 1, is accepted
by the link.

Channel 1 power unit
~~~~~~~~~~~~~~~~~~~~

Outputs: ``ch1_iso`` (registered; the clamp enable is its inverse, ORed with ``test_mode``),
``ch1_clk_en`` (to ``mtp_clock_gate``), ``ch1_rst_n`` (synchronous reset of ``u_ch1``), ``ch1_avail``
(state ON and enable set), ``ch1_reload`` (one cycle, in POWERING_UP before isolation is released),
``pwr_ch1_req``, ``ch1_reset``, the state and the rail-loss error event. Isolation is set on ``clk``
from the synchronized power-good, so every clamp path is timed.
