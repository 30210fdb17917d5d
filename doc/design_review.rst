Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. The table keeps each fault with its failing case, its severity, the fix, and the bench run
(``test=NAME`` of the top-level testbench) or flow run that covers it. The protocol model's own
findings are marked PM and described in :doc:`protocol_model`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - ``pwr_ch1_good`` falls mid-traffic and the domain goes unknown at once; isolation waited for the
       synchronizer, so unknowns passed the clamps for two or three edges.
     - serious
     - The board drops power-good at least 4 core periods before the rail leaves its range, and
       isolation is set on ``clk`` from the synchronized signal (see R2-5 for why it is not set
       asynchronously).
     - ``test=rail_loss``; final-netlist X-forcing simulation (``make xprop``)
   * - DR-2
     - A channel 1 request stalled on a full tracker bank while software takes channel 1 offline; the
       block powered down and the request waited for ever.
     - serious
     - Channel 1 requests are counted from decode to release and power-down waits for zero; locality
       is decided at decode (PM-2).
     - ``test=ch1_offline``
   * - DR-3
     - A poisoned RwD returned Cmp, but nothing carried the poison to DRAM.
     - serious
     - ``chN_cmd_poison`` and a poison bit per write slot.
     - ``test=hazard`` (poisoned write, then a read of the line)
   * - DR-4
     - A read issued before a core reset returned after it with its old slot.
     - serious
     - ``chN_rd_ready`` low in reset; the DRAM controllers are reset with ``rst_n``; a return to a slot
       that is not reserved is dropped and logged.
     - ``test=resets``
   * - DR-5
     - With the link stalled, a rail loss completed channel 1 requests whose response was already
       queued, so the link saw duplicates.
     - serious
     - Per-entry state in the always-on tracker; the clean-up completes only entries still in the
       channel, and a started DRS ends with beat 1 poisoned.
     - ``test=rail_loss``; message model
   * - DR-6
     - A pick opened a new row of a bank in the cycle in which an entry of that bank was written with
       its hit flag from the old table, so it issued without activate.
     - serious
     - Live hit flags; the pick's row bypasses to an entry written in the same cycle.
     - Bench DRAM model fails any column command to a closed row, in every run; pipeline model
   * - DR-7
     - Beat 1 of a write came late and the write was picked with the previous writer's beat 1.
     - serious
     - Line-complete bit per write slot, required by the pick.
     - ``test=hazard`` (gap between beats)
   * - DR-8
     - Back-to-back requests with registered ready let a fourth request overwrite a third during a
       stall.
     - serious
     - One-entry skid buffer on each link port.
     - ``test=hazard``, ``test=backpressure``
   * - DR-9
     - A long ready-low on one channel let the tracker allocate a 17th request with no queue entry.
     - serious
     - 16 queue credits per channel at the tracker, returned at pick.
     - ``test=backpressure``
   * - DR-10
     - Write data went from the macro through the clamp straight to a 550 ps output port.
     - serious
     - Command and data registered in the channel, then an always-on port register after the clamp.
     - ``test=latency`` prints the latency; placed timing on ``ch1_cmd_*``
   * - DR-11
     - The channel 1 regfile beside the macro columns left no pin channel; channel 0's macros did not
       fit a quarter of the core.
     - moderate
     - Channel 1 regfile and scheduler south of its macros; channel 0 macros in two facing columns.
     - ``scripts/check_floorplan.py`` in CI; first global route
   * - DR-12
     - Link readies stayed high for up to three edges after ``rst_n`` fell.
     - moderate
     - Reset synchronizers assert asynchronously and gate every ready and valid.
     - ``test=resets``
   * - DR-13
     - A repeated line stalls the whole stream, to one line in 2.8 cycles with one repeat in 32.
     - moderate
     - None: the tracker holds later requests by requirement. The throughput goal is measured on
       line-distinct traffic and the rate with repeats is reported too.
     - ``test=workload`` (``cycles_per_line`` and ``cycles_per_line_repeats``)
   * - DR-14
     - The cell limit read as 75,000.
     - not a fault
     - None: ``cells`` is 216,000, twice the 108,036 cells of synthesis at 48 tracker entries.
     - Synthesis count in the specification (Size)

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SR-1
     - ``chN_cmd_ready`` arrives 550 ps into the cycle. Holding the port register with it and passing
       the hold back to the channel output register and the pick leaves about 500 ps for a pick that
       alone needs most of a cycle.
     - serious
     - Two-entry skid at each command port; the channel sees only the registered "skid empty".
     - Placed timing at SS; ``test=backpressure``
   * - SR-2
     - The byte-enable regfile has one write port. A late beat 1 of one write and beat 0 of the next
       could reach it in the same cycle, and one would be lost.
     - moderate
     - Beat 1 waits a cycle when the same channel has a beat-0 fill; the channel asserts that both
       never meet.
     - ``test=hazard``, ``test=random``
   * - SR-3
     - With ``TRACKER_ENTRIES`` at 48, a Severe threshold of 48 could never be reached.
     - minor
     - The reset thresholds are a quarter, half and three quarters of the entries.
     - ``test=regs``
   * - SR-4
     - The first placement showed ``chN_cmd_ready`` at 550 ps still loading the 310-bit command skid
       through its load enables: -153.9 ps at SS.
     - serious
     - The two command entries load from the channel alone and ``chN_cmd_ready`` moves only a read
       pointer and two valid bits; ``chN_rd_ready`` comes from a register beside the pins.
     - ``test=backpressure``; next placement run (runs/place_gp_48.rst)
   * - PM-1
     - POWERING_UP waits for power-good, which is low, so the rail-loss rule sent the channel back to
       OFF and it never powered up.
     - serious
     - The rule applies in POWERING_UP only after power-good has been seen high.
     - ``test=ch1_offline`` (power-good late)
   * - PM-2
     - A channel 1 request decoded before the remap and stalled at the tracker was completed with an
       error when software cleared ``enable``; power-up reload could then hand its slot out twice,
       and slots leaked while the channel was off.
     - serious
     - Locality decided at decode; a local write takes no slot.
     - ``test=ch1_offline``; message model

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - An all-bank refresh closes rows that the scheduler still marks open, and the next row hit goes
       out without activate.
     - serious
     - The DRAM controller re-activates the rows that were open before the refresh, before it raises
       ready (:doc:`integration`).
     - Bench DRAM model closes rows at refresh and fails a column command to a closed bank
       (``test=backpressure``)
   * - R2-2
     - A late beat 1 of a write is trapped behind a read of the same line that stalls the pipeline.
     - serious
     - Beat 1 has its own path to its write slot and is taken during every tracker stall.
     - ``test=hazard``; pipeline model (deadlock when the path is removed)
   * - R2-3
     - Queue credits and write slots lost in a rail loss leave channel 1 with none after power-up.
     - serious
     - Channel 1 credits are ignored while isolated and, with the write slots, reloaded before
       isolation is released.
     - ``test=rail_loss`` (full traffic on channel 1 after power-up)
   * - R2-4
     - Old read returns of channel 1 are accepted after power-up as new data.
     - serious
     - ``ch1_reset`` output resets the channel 1 controller whenever channel 1 is not on.
     - ``test=rail_loss``
   * - R2-5
     - Isolation set asynchronously by the power-good pin reaches the clamps at different times, so a
       beat can be captured half clamped with poison at 0.
     - serious
     - Isolation is set on ``clk`` from the synchronized power-good, so every clamp path is timed; the
       board's warning is 4 core periods.
     - Timing of the clamp paths in every mode; ``test=rail_loss``
   * - R2-6
     - A steady stream of row hits blocks a row miss for ever.
     - serious
     - The oldest entry is picked after it has been passed over 8 times.
     - ``test=starvation``
