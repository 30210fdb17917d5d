Run: equivalence proofs of the surviving mutants
================================================

Run ``mutant_proofs`` takes the four mutants that survive the mutants check (numbers 3, 6, 18 and 97
of its ``mutants.csv``, the same in run ``signoff_rebuild`` and in this run's sign-off). Run
``mutant_tests`` had read all four as unreachable from the ports. None of them can be shown at the
ports by a bench run, so each was to be proved equivalent instead. Two are now proved, and two stay
open. The RTL and the bench are unchanged.

Outcome
-------

=====  ===================================================  ====================  ===============================
No.    Mutant                                               Before                After
=====  ===================================================  ====================  ===============================
3      bit 7 of the next ``u_tracker.ch1_entries`` stuck    survived, read as     proved equivalent from reset,
       at 0                                                 unreachable           assuming that a release names
                                                                                  one of the 48 entries
6      ``u_ch0.u_read_buffer.u_second_free`` leaf 23        survived, read as     proved equivalent from reset,
       stuck at 1 in the OR of node 43                      unreachable           with free inputs
18     ``u_ch1_power.clk_en_q`` stuck at 1 at the clock     survived, read as     open
       gate's enable                                        unreachable
97     ``u_ch1.u_read_buffer.u_first_free`` node 31 stuck   survived, read as     open
       at 1                                                 unreachable
=====  ===================================================  ====================  ===============================

``make mutant-proofs`` at commit 490da84 took 4 min 13 s:

.. code-block:: text

   mutant-tracker-invariants: PASS
   mutate_cell: const0 at mutant $procmux$69 port B bit 7
   tracker_ch1_entries: PASS
   mutate_cell: const1 at mutant $9437 port B bit 0
   read_buffer_second_free: PASS
   mutant-proofs: PASS, mutants 3 and 6 of the mutants check proved equivalent from reset

The tracker invariants took 4 min 34 s in SymbiYosys (``successful proof by k-induction``, depth 1,
yices). The step of the tracker solved 29,636 variables in 1.5 s and that of the channel 155,868
variables in 47 s, both with ``SAT proof finished - no model found: SUCCESS!``.
``make mutant-proofs-selftest`` took 33 s. The invariants without the release assumptions were not
proved (``DONE (UNKNOWN``, the count assertion failed in the induction step), and both steps found a
counterexample (``model found: FAIL!``) with bit 7 stuck at 1 and with the leaf mutation moved into
the first free-slot search.

How the proofs are built
------------------------

The first form was a miter of two copies of the tracker, each with its own registers, and
k-induction over assertions that every register of the two copies is equal. It did not decide.
With yices the induction step at depth 3 was still running after 2 h 48 min and was stopped, and at
depth 1 it was stopped after 15 minutes. With the assertions between the copies taken out, the
invariants of the original were proved in 3 min 12 s on the same model, so the cost lay in showing that two copies of the same logic with equal registers stay
equal. ABC's ``pdr`` on the same miter stopped on the unknown bits of out-of-range index reads, and
with those bits made free it returned a counterexample at step 1, most likely because each copy
then read its own free bit. That counterexample was not examined.

The proofs now give both copies one shared state and compare a single step, so that Yosys merges
the logic common to both and the solver sees only the cone of the mutation. Registers that the
mutant may change are held apart and constrained by a stated relation. For the tracker the step
assumes the invariants, which are proved separately on the original from reset. The first run of
the tracker invariants with every input free failed at step 2: two releases of tid 48 read
``state_ndrs[48]`` and ``entry_channel[48]`` as unknown, took the count from 0 to 254 and set bit 7.
The tracker reads only the release tids as an index, so the proof assumes that a release names one
of the 48 entries. That is what the tracker's interface defines, but this run does not show that the
response unit keeps to it.

For the channel the mutant does change registers: after a reservation the registered free slot can
differ, and in the next cycle so can the pick fields. The step shows that the free-slot registers
differ only while ``pick_valid`` is high, when no pick can fire, and the pick fields only while it is
low, when every user ignores them. It needs no assumption on the inputs of the channel. The macros
are replaced by stand-ins that return a free word shared by both copies, and the step compares the
macro pins of both copies whenever a macro is enabled.

Open mutants
------------

Mutant 97 changes the search only when all 64 read-return slots of channel 1 are reserved. A proof
needs the bound that the tracker sets: each reserved slot belongs to a distinct channel 1 read that
still holds one of the 48 tracker entries. That relation runs through the tracker, the channel, the
clamp and the response unit, which releases an entry only after the read buffer has freed its slot,
and it was not written.

Mutant 18 keeps the channel 1 clock running while the channel is off. Its clock gate is closed only
while the channel's reset is held and its outputs are clamped, and power-up then holds the reset for
16 edges in both forms. A proof needs that ``mtp_channel`` behaves the same after its reset whatever
its registers without reset held before, a relation over every such register of the queue, the
buffers and the command output, and it was not written.

No bench test was added for either. Mutant 97 needs 64 reserved slots against 48 tracker entries,
and in the reading of run ``mutant_tests`` mutant 18 differs only in registers of ``u_ch1`` that are
reset or written again before they are read. No run of the bench showed a difference.

Mutants kept
------------

No ``[[mutants.keep]]`` was added. A keep applies to a whole module: keeping ``mtp_tracker`` for
mutant 3, or ``mtp_first_set`` for mutant 6, would take every mutant of that module out of the draw,
also the tracker's caught mutants 24 and 105 and every free search in the tracker, the queue and
both read buffers, none of which these proofs cover. The mutants check passes with the four
survivors, so no row goes into the pending list.

Sign-off
--------

``signoff run signoff/mtp.toml --only design,bench,mutants --out /var/cache/mtp/mut_out -j 4
-D flow_results=/var/cache/mtp/s11build/flow/results/asap7/mtp/base`` at commit ba867eb gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 324 s
   SIGNOFF PARTIAL mtp (not signed off): 3 passed

with ``27 of 30 caught`` over all modules and ``19 of 20 caught`` in control logic, the notes naming
survivors 3, 6, 18 and 97 as before. The check counts a survivor that a project proof covers as a
survivor, so the figures do not move. Coverage, gate simulation and the rest of sign-off were not
run, because neither the RTL nor the bench changed.
