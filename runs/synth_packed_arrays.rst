RTL: register arrays declared packed (commit f9ada1e, on the RTL of 74b5b06)
============================================================================

Reason: sign-off's rtl check (runs ``signoff_clean`` and ``eco_reroute``) left 5,169 to 5,177
registers and 42 macro inputs unproved or different, with 248 RTL and 186 netlist registers without a
partner by name. Its list of points (``points.txt``) names the queue entries, open rows, read-buffer
slot and line tables and tracker lines first.

Cause, read with Yosys and the check's own reading script (``read_slang``, ``synth -run
coarse:fine``, ``memory_map``) on the RTL of 74b5b06: each unpacked register array
(``logic [17:0] entry_row [DEPTH]`` and ten more) became a memory that was packed into two words of
144 bits (``entry_row[0]``, ``entry_row[1]``), while the flow's synthesis made one word of 288 bits
(``\entry_row[0]$_DFFE_PP_`` up to ``[287]``). Bits with the same name hold different entries.

Change: the eleven register arrays of ``mtp_channel_queue`` (``entry_tid``, ``entry_bank``,
``entry_row``, ``entry_column``, ``entry_wslot``, ``open_row``), ``mtp_read_buffer`` (``slot_tid``,
``line_fifo``) and ``mtp_tracker`` (``entry_line``, ``free_index``, ``credit_count``) are declared
packed, ``logic [DEPTH-1:0][17:0] entry_row``. Indexing is unchanged.

Checked on the changed RTL:

===========================================  =================================================
Check                                        Result
===========================================  =================================================
check's reading script                       no memory left; ``u_ch0.u_queue.entry_row`` one
                                             vector of 288 bits, ``u_tracker.entry_line`` 1,248
sign-off design, bench, coverage, mutants    pass (16 of 16 bench items, 4 of 4 coverage,
(``--only``, four cores)                     2 of 2 mutants)
flow synthesis (``make synth``)              flops named ``\entry_row[0]$_DFFE_PP_`` to
                                             ``[287]``, as the check names them; 108,046 cells
                                             and 25,962 um2 with the macros, against 103,904
                                             and 25,684 um2 before (+4.0% cells, +1.1% area)
===========================================  =================================================

CI on a fresh clone of the head with this RTL (``.ci/run`` with an empty HOME, 24 minutes) passed:
bench, coverage and mutants, global placement, the floorplan check and ``signoff --early``
(placement, sdc, constrained and exceptions). Its floorplan, from the new cell area::

   [INFO FLW-0910] Cells 14609.7 um2, scan growth 0.0 um2, macros 12917.0 um2, taps about 363.3 um2
   [INFO FLW-0911] Core 264.060 x 203.040 um (53615 um2) for 52% utilization; die 266.220 x 205.200 um

against a core of 262.764 x 201.960 um and a die of 264.924 x 204.120 um before.

Not run on it: detailed placement and everything after, and the rtl check itself, which needs a
routed database of this RTL.
