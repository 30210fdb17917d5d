Run: the core reset on a clock edge
===================================

``test=resets`` starts three core resets inside an AHB write, to check that the write ends with
ERROR when the reset begins in its data phase, while it waits for the core, and as a 50 ps pulse.
Each reset was dropped 0.1 ns after an ``hclk`` edge (0.2 ns for the data phase). With seeds 101,
142, 258 and 276 the run failed at one edge:

.. code-block:: text

   BENCH FAIL 5974000 cycle 5372: a link ready, response valid, command valid or read-return ready is high in core reset
   BENCH FAIL 5974000 cycle 5372: pwr_ch1_req is not low or ch1_reset not high in core reset
   BENCH FAIL 2 errors

Cause
-----

The simulator rounds the half period of ``clk`` (0.5555 ns) to 0.556 ns at its 1 ps precision.
The edges of ``clk`` and ``hclk`` then lie on a common 4 ps grid, and about one ``hclk`` edge in 278
puts the reset on the very picosecond of a rising ``clk`` edge. With seeds 142 and 258 this was the
reset from the data phase, at 5751.820 ns (cycle 5172). With seeds 101 and 276 it was the reset from
the wait for the core, at 5974.220 ns (cycle 5372). At that edge the port checks already read
``rst_n`` low, while the outputs still held their values from before the edge, because the flops of
the reset synchronizer change only after the edge's own processes have run. A probe 1 ps later found
every ready and valid low, ``pwr_ch1_req`` low and ``ch1_reset`` high, so the design did what the
interface specification (Resets) asks.

The check was not moved. The specification defines the outputs from the moment ``rst_n`` falls,
and a fall on the edge itself leaves open whether a transfer offered at that edge is taken. The link
driver, the response monitor, the DRAM models and the scoreboard reset read ``rst_n`` at the same
edge, so sampling the port check at another point would have left them in the race.

Fix
---

The task that starts these resets now waits for the next ``clk`` edge after its ``hclk`` offset and
drops ``rst_n`` 0.4 of a ``clk`` period later, as the task for the other core resets does. The fall
stays in the same ``hclk`` period (at most 1.66 ns after the ``hclk`` edge, against 2.5 ns), so each
case still starts its reset in the AHB phase that it names, and all three writes still end with
ERROR. The release follows after 20 periods, or after 50 ps for the pulse, and so also falls between
edges.

The testbench also fails a run whenever ``rst_n`` changes at a rising ``clk`` edge, whichever of the
two the simulator takes first:

.. code-block:: text

   BENCH FAIL 5974000 cycle 5372: rst_n changed on a clk edge, so the port checks race the design

What was run
------------

The bench was built with Verilator 5.046 and the build options of ``signoff`` (the bench does not
build in Icarus Verilog), with ``+period_ns=1.111`` on every run.

============================================  ========================  ========
Runs                                          Before                    After
============================================  ========================  ========
``test=resets``, seeds 1 to 30                30 pass                   30 pass
``test=resets``, seeds 101, 142, 258, 276     4 fail, 2 errors each     4 pass
The 12 runs of the bench                      12 pass                   12 pass
============================================  ========================  ========

The 12 runs are those of the bench's own set, from ``test=workload,seed=1`` to
``test=random,seed=9``, each with its own seed.

Two copies of the testbench, kept out of the repository, show that the checks still fail on a bad
input. The first forces ``m2s_req_ready`` high for three edges during the reset from the wait for the
core, and fails at each of the three with seeds 7 and 101. With seed 101:

.. code-block:: text

   demo: m2s_req_ready forced high in core reset at cycle 5376
   BENCH FAIL 5979000 cycle 5376: a link ready, response valid, command valid or read-return ready is high in core reset
   BENCH FAIL 5980000 cycle 5377: a link ready, response valid, command valid or read-return ready is high in core reset
   BENCH FAIL 5981000 cycle 5378: a link ready, response valid, command valid or read-return ready is high in core reset
   demo: m2s_req_ready released at cycle 5379
   BENCH FAIL 3 errors

The second keeps the new edge check and drops the reset at the old ``hclk`` offset. Of seeds 1 to 30
and the four above, exactly seeds 101, 142, 258 and 276 fail, each with the two port messages and
the edge message at the same edge.

Not covered
-----------

Coverage, mutants and gate-level simulation were not run on this change. The change moves only the
three resets inside AHB writes, by less than one ``hclk`` period, and the other tests do not call that
task.
