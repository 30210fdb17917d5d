Run: a wait limit on every request
==================================

Until now the testbench held only the local reads of ``test=ch1_offline`` to a wait limit while
traffic ran (500 cycles, with every ready high). Every other request was checked for its answer only
once the link had gone idle, so a request that the NDR pick, a channel's DRS stream or a queue pick
passed over for hundreds of cycles still passed, as long as it drained at the end. Run
``bench_wait_limit`` (commit 039cdca) closes this. Every accepted request, in every test, must now
get its answer (its NDR, or beat 1 of its DRS) within 227 counted cycles of the edge that accepted
it. The check runs every cycle, and a request over the limit fails at once:

.. code-block:: text

   BENCH FAIL 2017000 cycle 1813: write tag 0x13a7 (RwD, ch1 CLA 0x0003e15, address 0x000004007c2d) unanswered 228 cycles after its acceptance at cycle 1585, 228 of them counted, over the limit of 227

A cycle does not count while something outside the block holds it: a response or command offered
and refused (random readies, refresh, the tests that hold a command port low, held DRS and NDR
ports), beat 1 of a write not yet offered by the link, read returns held by a controller, and
channel 1 while it powers up or changes state. Nor does it count while the request, or one ahead of
it in the tracker's arrival order, waits for an older request to its own line, because the
specification makes it wait. The limit therefore bounds the time that a request spends in the block when it
could move, and the derivation from the specification's latency, the tracker and queue depths and the
starvation limit is given beside ``ANSWER_WAIT_LIMIT`` in the testbench. The 500-cycle check of the
local-read stream stays as it was.

Each run now ends with its longest waits, as ``test=starvation,seed=4`` does here:

.. code-block:: text

   answer waits from acceptance, and the counted cycles held to the limit of 227:
     ch0 read: 4709 answered, longest 155 cycles, 115 counted (tag 0x101a)
     ch1 read: 4620 answered, longest 137 cycles, 85 counted (tag 0x2f08)
     ch0 write: 3450 answered, longest 105 cycles, 58 counted (tag 0x3d8a)
     ch1 write: 3476 answered, longest 107 cycles, 60 counted (tag 0x2da4)
     no-data: 240 answered, longest 5 cycles, 0 counted (tag 0x0000)

What was run
------------

``env -u MTP_TEST_PINS_FREE signoff run signoff/mtp.toml --only bench --out build/signoff_bench -j 4``
passes on the RTL with 16 of 16 items. The longest waits per run and request kind, as cycles from
acceptance and counted cycles, are:

==============================  ============  ============  ============  ============  ============  ============
Run                             ch0 read      ch1 read      local read    ch0 write     ch1 write     no-data
==============================  ============  ============  ============  ============  ============  ============
``test=workload,seed=1``        91 / 91       89 / 89                     61 / 32       61 / 36
``test=latency``                35 / 35       41 / 41                     12 / 12       12 / 12
``test=regs``                   1052 / 94     1057 / 92     7 / 7         12 / 12       12 / 12       5 / 5
``test=hazard,seed=2``          114 / 63      114 / 51      28 / 10       97 / 19       104 / 21      93 / 33
``test=backpressure,seed=3``    502 / 91      495 / 91      64 / 8        457 / 56      362 / 56      247 / 7
``test=ch1_corners,seed=10``    186 / 58      119 / 46                    66 / 22       122 / 27      49 / 8
``test=starvation,seed=4``      155 / 115     137 / 85                    105 / 58      107 / 60      5 / 0
``test=ch1_offline,seed=5``     236 / 57      205 / 70      99 / 99       88 / 23       177 / 37      89 / 32
``test=rail_loss,seed=6``       243 / 80      166 / 100     120 / 50      134 / 35      132 / 32      46 / 11
``test=resets,seed=7``          151 / 78      154 / 75      56 / 7        91 / 33       85 / 18       118 / 8
``test=random,seed=8``          263 / 68      267 / 76      43 / 9        293 / 35      162 / 21      85 / 8
``test=random,seed=9``          336 / 71      327 / 69      38 / 9        315 / 27      313 / 21      239 / 8
==============================  ============  ============  ============  ============  ============  ============

The longest counted wait is 115 cycles, about half the limit. The long waits from acceptance come
from held ports. In ``test=regs`` the DevLoad plateaus hold reads behind a DRS port at ready low for
over 1,000 cycles, and in ``test=backpressure`` a command port is held low for 400 cycles. None of
those cycles count.

To see the margin beyond the bench's own seeds, the same build ran seeds 11 to 30 of ``workload``,
``hazard``, ``backpressure``, ``ch1_corners``, ``ch1_offline``, ``rail_loss``, ``resets`` and
``random``, and seeds 1, 2, 3, 5, 6, 7 and 8 of ``starvation`` (167 runs). The longest counted wait
was 129 cycles (a channel 0 read in ``test=workload,seed=12``), and no run came near the limit.
One run failed, ``test=resets,seed=12``, with ``the bench did not hold valid high into the core
reset``. The bench before this change fails that seed in the same way, so the scenario's set-up
misses with that seed, and the new check is not involved. The seed is not one that the bench runs.

A later change to the testbench (commit 88e8b94) found the cause. The check read both valids one cycle before the reset, because the
core reset task waits for an edge before it drops rst_n, and with seed 12 the RwD port was still
counting down a gap left from the random traffic. Both valids were high when rst_n fell. The check
now samples at the fall, and ``test=resets`` passes seeds 1 to 30. Seeds 101, 142, 258 and 276
then still failed later in the same run, on the bench both before and after that change, because a
reset timed from ``hclk`` fell on a core clock edge. The run record "Run: the core reset on a clock
edge" gives the cause and the fix, after which ``test=resets`` passes seeds 1 to 30 and those four.

Failing demonstration
---------------------

The RTL was not touched. Two copies of the testbench, kept out of the repository because they reach
inside the design, each added one force for 400 cycles from cycle 1500 of ``test=workload,seed=1``,
where every ready is high and traffic streams on both channels. The first clears tracker entry 5's
request to the NDR pick (``u_response.pick_request[5]``), so a write in that entry gets no NDR. The
second clears channel 1's DRS candidate (``u_response.candidate[1]``), so no channel 1 line starts on
the link:

.. code-block:: text

   demo: NDR grant of tracker entry 5 withheld from cycle 1500
   BENCH FAIL 2017000 cycle 1813: write tag 0x13a7 (RwD, ch1 CLA 0x0003e15, address 0x000004007c2d) unanswered 228 cycles after its acceptance at cycle 1585, 228 of them counted, over the limit of 227
   demo: NDR grant of tracker entry 5 released at cycle 1900
     ch1 write: 466 answered, longest 317 cycles, 317 counted (tag 0x13a7)
   BENCH FAIL 1 errors

   demo: channel 1 DRS grant withheld from cycle 1500
   BENCH FAIL 1860000 cycle 1672: read tag 0x1351 (Req, ch1 CLA 0x0003907, address 0x00000400720f) unanswered 228 cycles after its acceptance at cycle 1444, 228 of them counted, over the limit of 227
   BENCH FAIL 1870000 cycle 1681: read tag 0x1355 (Req, ch1 CLA 0x0003a4d, address 0x00000400749d) unanswered 228 cycles after its acceptance at cycle 1453, 228 of them counted, over the limit of 227
   demo: channel 1 DRS grant released at cycle 1900
     ch1 read: 837 answered, longest 470 cycles, 459 counted (tag 0x1351)
   BENCH FAIL 26 errors

The second run prints ten such lines, the last at cycle 1708, and counts the other late reads as
errors. The testbench before this change, with the same two forces, ends both runs with
``BENCH PASS``.

Mutants
-------

``signoff run signoff/mtp.toml --only mutants --out build/signoff_mutants -j 4`` passes in 421 s with
the same figures as before, 27 of 30 caught over all logic and 19 of 20 in control logic, and the
same survivors 3, 6, 18 and 97 (runs/mutant_tests.rst). The new check is now the first to fail for
two mutants. Mutant 16 (the local-read pick) fails at cycle 3143, before the 500-cycle check of the
local-read stream, and mutant 8 (bit 2 of a DRS line's tracker entry) fails at cycle 623 instead of
at the watchdog's 30,000 cycles:

.. code-block:: text

   BENCH FAIL 3496000 cycle 3143: read tag 0x11b2 (Req, ch1 CLA 0x2019008, address 0x00000c019008) unanswered 228 cycles after its acceptance at cycle 2915, 228 of them counted, over the limit of 227
   BENCH FAIL 693000 cycle 623: read tag 0x100e (Req, ch1 CLA 0x2000eae, address 0x00000c000eae) unanswered 256 cycles after its acceptance at cycle 367, 228 of them counted, over the limit of 227

Wall time
---------

Both sign-off runs shared the machine with a physical-design run, so their wall times vary by some
seconds from run to run. The simulation time is the sign-off's own sum over the twelve runs.

==========================================  ========  ========
Item                                        Before    After
==========================================  ========  ========
``signoff run --only bench`` (build, runs)  99.7 s    84.5 s
Simulation, twelve runs                     18.85 s   21.18 s
``test=starvation,seed=4``                  8.31 s    10.73 s
==========================================  ========  ========

Not covered
-----------

A cycle in which any port is held does not count for any request. So under random readies, where
some port is held in most cycles, a request must be passed over for many more cycles before it
fails. The limit assumes the specified rate of one line every two cycles at the busiest port, and
lets a request be passed by 8 younger row hits only once. The starvation limit bounds only the
passes over the oldest entry, so in principle a request below it can be passed more often, and the
limit is a bound for the traffic that the bench makes, not a proof. The controller's delay of 90
cycles is this bench's longest setting, and a slower controller needs a larger limit. A Req and RwD
to one line that are taken in one edge are both treated as waiting for the other until one of them
is answered, so the one that goes first is not counted during that time. Coverage and gate-level
simulation were not run on this change. The bench reaches nothing inside the design, so gate-level
simulation sees the same runs.
