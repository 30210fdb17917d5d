Run: bench tests for the surviving mutants
==========================================

Run ``mutant_tests`` takes the five mutants that survived the mutants check of run
``signoff_packed`` (numbers as in that check's ``mutants.csv``) and runs each of them on every bench
run, from that check's mutated netlist built with the bench of this commit. A second build of the RTL,
kept out of the repository because it reaches into the design, counted the cycles in which each
mutant's signal would differ from the RTL. One survivor is now caught. The other four read as
unreachable from the ports in operation, and the reasons are given below. They are readings of the
RTL, not proofs.

Run ``mutant_proofs`` later proved mutants 3 and 6 equivalent from reset, mutant 3 under one stated
assumption. Mutants 18 and 97 are still open.

Local-read pick (mutant 16)
---------------------------

``u_response.u_local_pick.above[2]`` stuck at 1 makes tracker entry 2 count as above the last grant
of the local-read pick. Whenever entry 2 holds a local read it is taken next, and the scan goes on
from entry 3. A freed entry is the lowest free entry of its tracker bank, so entry 2 soon gets a new
read and the scan starts again from entry 3. Under a steady stream of local reads, entries 0 and 1 and
every entry above the first few wait until the stream stops (with no limit, one read waited 2,319
cycles, nearly the whole stream). The bench did not see this, because it checks that every request is
answered only once the link has gone idle, and by then the starved reads drain.

``test=ch1_offline`` now sends 1200 reads to distinct channel 1 lines while the channel is off, with
every ready high, and fails when any accepted request waits more than 500 cycles. A full tracker
drains in about 100 cycles at one line every two. With the mutant on:

.. code-block:: text

   ch1_offline: a stream of channel 1 reads while it is off, each answered within 500 cycles
   BENCH FAIL 3799000 cycle 3416: read tag 0x11b2 (ch1 CLA 0x2019008) still unanswered 501 cycles after it was accepted, while the stream runs
   BENCH FAIL 1 errors

Without it the longest wait is 99 cycles, and seeds 1 to 7 and 11 give the same 99 cycles and the
same failure with the mutant.

Survivors
---------

=====  =====================================================  ==============================================
No.    Mutant                                                 Reading
=====  =====================================================  ==============================================
3      bit 7 of the next ``u_tracker.ch1_entries`` stuck      The count rises only at an allocation with
       at 0                                                   ``lk_channel`` (``mtp_tracker`` line 346), and
                                                              that edge writes ``entry_channel`` of the
                                                              selected entry (lines 219 to 220), which is
                                                              free because ``free_index`` only points at
                                                              free entries (lines 161 and 242). It falls only
                                                              when a used entry with ``entry_channel`` set is
                                                              released (lines 335 to 338). So it counts the
                                                              used channel 1 entries, at most 48, and bit 7
                                                              (128) is never set. The probe saw at most 48.
6      ``u_ch0.u_read_buffer.u_second_free`` leaf 23          ``second_free`` and ``second_any`` reach
       stuck at 1                                             ``slot_next`` and ``slot_any`` only at an edge
                                                              with ``reserve`` (``mtp_read_buffer`` lines 273
                                                              to 274). ``reserve`` implies ``fire``
                                                              (``mtp_channel_queue`` line 281), ``fire`` sets
                                                              ``pick_valid`` (line 289) and ``pick_valid``
                                                              blocks ``fire`` in the next cycle (line 216). In
                                                              that cycle the two values feed only logic that
                                                              ``fire`` or ``pick_valid`` qualifies, and at the
                                                              following edge they are replaced from
                                                              ``first_free``. The fault is excited (28 times
                                                              in ``test=backpressure``) but never reaches an
                                                              output. No two reservations came in
                                                              consecutive cycles in any run.
18     ``u_ch1_power.clk_en_q`` stuck at 1 at the clock       ``iso_q`` is cleared only at ``release_iso``,
       gate                                                   which needs ``ramp_q``, and ``ramp_q`` is set
                                                              together with ``clk_en_q`` (``mtp_ch1_power``
                                                              lines 56, 122 to 123 and 134). Both return to
                                                              their off values together (lines 113 to 114).
                                                              So the mutant differs only while ``iso_q`` is
                                                              high, when the clamp holds every output of
                                                              ``u_ch1`` at 0 (line 151, with ``test_mode`` at
                                                              0). Power-up then holds ``ch1_rst_n`` low for
                                                              16 edges of the running clock before isolation
                                                              is released. Registers without reset and macro
                                                              contents may still differ after that, but
                                                              each is written again before it is read,
                                                              because the line-complete and received-beat
                                                              bits are reset. The probe saw no cycle with the
                                                              clock gate closed and isolation off.
97     ``u_ch1.u_read_buffer.u_first_free`` node 31 stuck     ``first_any`` differs only when all 64
       at 1                                                   read-return slots are reserved. A slot is
                                                              reserved at the pick of a read
                                                              (``mtp_channel_queue`` line 281) and freed when
                                                              its beat 1 leaves the read buffer
                                                              (``mtp_read_buffer`` line 236), before the link
                                                              takes that beat and the tracker entry is
                                                              released (``mtp_response`` line 474). So the
                                                              reserved slots never outnumber the 48 tracker
                                                              entries. After a rail loss the frozen slots are
                                                              cleared by the power-up reset (line 268) before
                                                              isolation is released. The probe saw at most 43
                                                              slots reserved.
=====  =====================================================  ==============================================

Bench runs
----------

Every run of the mutated build passes with no mutant and with mutants 3, 6, 18 and 97, and
``test=ch1_offline`` fails with mutant 16. ``signoff run signoff/mtp.toml --only design,bench -j 2``
gives:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 151 s

The wall times below are from the sign-off's RTL build, with the twelve runs one after another.

==============================  =========
Run                             Wall time
==============================  =========
``test=workload,seed=1``        0.55 s
``test=latency``                0.09 s
``test=regs``                   2.31 s
``test=hazard,seed=2``          1.16 s
``test=backpressure,seed=3``    1.48 s
``test=ch1_corners,seed=10``    0.33 s
``test=starvation,seed=4``      11.83 s
``test=ch1_offline,seed=5``     0.89 s
``test=rail_loss,seed=6``       0.54 s
``test=resets,seed=7``          0.90 s
``test=random,seed=8``          1.29 s
``test=random,seed=9``          1.57 s
Total                           22.9 s
==============================  =========

========================  ========  ==========================================
Mutant                    Before    After
========================  ========  ==========================================
16 (local-read pick)      survived  caught by ``test=ch1_offline,seed=5``
3, 6, 18, 97              survived  survived, read as unreachable from the ports
========================  ========  ==========================================

Sign-off of the new bench (run ``mutant_tests_signoff``)
---------------------------------------------------------

``signoff run signoff/mtp.toml --only bench,coverage,mutants,gatesim -j 4`` at commit 94891c5, with
the finished database of run ``signoff_packed`` (before its ECO) for the final netlist, passed all
four checks in 21 minutes. The mutants check now catches 27 of the 30 drawn over all logic and 19
of 20 in control logic, with survivors 3, 6, 18 and 97 only:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 617 s
   PASS  coverage     4 of 4 items passed, 638 s
   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1281 s

Coverage stays at 100% of lines and 99.8% of branches (562 of 563).

Limits of the new step
----------------------

The specification gives no bound on the time to a response, so the 500 cycles are the bench's own
choice for "every request gets exactly one response" while traffic runs. Only local reads are held
to it. The NDR pick and the channel DRS streams are still checked only once the link is idle. The
readings of mutants 6 and 18 also show logic that never reaches an output in operation: neither read
buffer's second free-slot search can change a reservation, because two reservations never come in
consecutive cycles. The RTL is frozen, and this is listed here, not changed.
