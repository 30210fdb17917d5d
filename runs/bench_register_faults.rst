Run bench_register_faults: register handshake after short resets, and the clean-up error count
===============================================================================================

The bench gained three groups of tests, and ``signoff run signoff/mtp.toml --only lock,design,bench``
ran them on the RTL before the mend (commit a7ffcce) and after it (commit 9344378).

Cause and fix
-------------

The AHB slave raised a request while its synchronized acknowledge was low and took the first
synchronized acknowledge after that. A reset of either side left an acknowledge behind: after a
fabric reset the core still answered the request that the reset cut, and after a core reset the core
came out in its settle state, still saw the old request and acknowledged it with an error. The slave
took the stale acknowledge for its next request and stayed one answer behind. The same settle state
rewrote the answer registers on every cycle of a core reset while the slave, two ``hclk`` edges
behind, could still take them.

Each request now carries a one-bit tag, which survives a fabric reset, and the slave takes only an
answer with the tag of its own request. The answer registers have no reset and are loaded only for a
new request. After a core reset the core stays not ready until the request falls, and the slave
takes that readiness through its synchronizer in place of the reset state, so an access met by a core
reset of any width ends with ERROR.

A rail-loss clean-up moved every channel 1 entry out of the channel at one edge but reported one
event, so ERR_COUNT rose by two (rail loss and bit 4) for any number of writes. The tracker now
passes the number of clean-up writes, and a write made local at its allocation counts apart from a
clean-up in the same cycle.

Tests
-----

=====================  ===============================================================================
Run                    Added
=====================  ===============================================================================
every run              AHB-Lite monitor: ERROR is two cycles with ``ahb_hreadyout`` low in the first,
                       no wait of 32 edges, no unknown response
``test=resets``        49 fabric resets of 0.5 to 2.5 ns across a DEVLOAD read (among them 1.8 ns at
                       7.9 ns after an HDM_BASE_3 write), each followed from the third ``hclk`` edge by
                       four back-to-back reads; 148 core resets of 0.5 to 6 ns at every phase of a read,
                       with a pipelined master reading DEVLOAD, ID and CH1_CTRL in turn
``test=rail_loss``     rail loss with 1, 2, 3, 6 and 8 channel 1 writes held, and with six held and a
                       seventh sent from 6 cycles before to 4 after the cut: ERR_COUNT must rise by one
                       for the rail loss and one for each write
=====================  ===============================================================================

Before the mend ``test=resets`` and ``test=rail_loss`` failed, the other ten runs passed::

   BENCH FAIL 11287000 cycle 10150: fabric reset of 1.80 ns at 7.89 ns into a DEVLOAD read: after it
     0x00c OKAY 0x00040302, 0x130 OKAY 0x00000517, 0x000 OKAY 0x00000517, 0x004 OKAY 0x00000001,
     expected OKAY 0x00040302 0x00000517 0x4d545001 0x00000001
   BENCH FAIL 14047000 cycle 12632: 2 of 49 fabric reset trials gave a wrong answer
   BENCH FAIL 15044000 cycle 13529: core reset of 4.00 ns at 6.00 ns into the first read: read 2,
     taken 14.93 ns after rst_n rose, ended OKAY 0x4d545001 (expected ERROR or OKAY 0x00000001)
   BENCH FAIL 26637000 cycle 23954: 9 of 148 core reset trials gave a wrong answer
   BENCH FAIL 6554000 cycle 5894: rail loss with 8 held channel 1 writes: ERR_COUNT rose from 107 to
     109, expected 9 more (the rail loss and each write)

After it all 12 runs end with BENCH PASS (bench 16 of 16 items)::

     49 fabric reset trials, 0 with a wrong answer
     148 core reset trials, 0 with a wrong answer, 308 reads checked OKAY after the reset

The bench's 12 runs took 14.8 s of simulation together, against 15.8 s before the tests (run-to-run
noise about 1 s); ``test=resets`` went from 0.84 to 1.64 s.

What the bench does not show
----------------------------

A rewritten answer word does not show at the ports in a zero-delay simulation: every wrong answer in
the core-reset sweeps of the faulty RTL was one read behind, and no read ended OKAY with a word of
zeros. The bench may not look inside the design, so the word's stability is checked by the project's
``make handshake-check`` instead (doc/checks.rst).

From the ports the bench cannot tell in which cycle a late write reaches the decode stage, so the case
of a write made local meeting a clean-up in one cycle is covered only by the sweep of the seventh
write across the cut. At one cycle after the cut the faulty RTL counted three where eight were due.
