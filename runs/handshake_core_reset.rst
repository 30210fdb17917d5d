Run handshake_core_reset: a dropped request's answer taken for the next read after a short core reset
=====================================================================================================

``make handshake-check`` gained core-reset pulses in its burst parts, a check of the request word at
every capture by the register block, a bound on late ERROR responses and two more burst parts. It ran
on the slave before the mend (the RTL of commit 3ce12c1, kept as
``tests/cases/handshake_core_reset_drop``), on the mended slave, and on the older bad input
``tests/cases/handshake_left_over_ack``.

Cause and fix
-------------

The register block is ready again as soon as it sees the request low after a core reset. The slave
learns of the reset only through its readiness synchronizer, two or three ``hclk`` edges late plus
the path's delay. In between it still sees the core ready, takes the next access and raises a
request, and the core takes it. When the stale not-ready then arrives, the slave ends that access
with ERROR and drops the request, and it restarted its tag at 0 at the same edge. Nothing waited for
the core's answer to the dropped request: the next request could be raised before that answer had
passed, and with the restarted tag it carried the dropped request's tag, so the answer matched and
was taken with OKAY for another register. The restart also changed the tag while the core could
still be capturing the dropped request.

In the mended slave (``rtl/mtp_ahb_slave.sv``):

- the drain counter is loaded at every edge where the slave sees the core not ready, as after a
  fabric reset, so no request is raised before the seventh ``hclk`` edge after the last such edge,
  seven periods or more after the request was dropped;
- the tag changes only when the slave takes a transfer for the core. It needs a known value after
  power-up, so it restarts from 0 in a fabric reset, but only from the second edge at which the
  request has been low: in a fabric reset the drain counter holds 6 while the request was high at
  the last edge and 7 once it was low, and 7 restarts the tag. The first request after a fabric
  reset therefore crosses at the tenth ``hclk`` edge after ``hresetn`` rises (the ninth before);
- the address register loads only out of reset, so a master that drives transfers during a fabric
  reset cannot change it while the core may still capture the request that the reset cut.

The slave still ends with ERROR an access that it took while it showed a core that had already
been reset as ready. The interface's Resets table bounds this at 30 ns after ``rst_n`` rises: the
not-ready reaches the slave at most 1.1 ns (a core edge) plus 1.111 ns (the path) plus four ``hclk``
periods (a metastable first stage) after the reset, the core is ready again at most 1.111 ns plus
four core periods after the slave dropped the request, and that readiness reaches the slave's logic
within 1.111 ns plus three ``hclk`` periods; at 2.55 and 1.133 ns periods that is 26.9 ns after
``rst_n`` rises for the shortest reset. The check measured at most 18.8 ns.

Check
-----

Each burst part now also runs 640 core resets (``rst_n`` 0.5, 1.5, 4 and 6 ns wide, starting 0 to
9.75 ns after the first read's request rises, at four phases). burst4 has plain synchronizers with
only the readiness path 1,000 ps late; burst5 delays all four crossings within their bounds with a
100 ps metastable window (doc/checks.rst). Before the mend::

   handshake: burst read of 0x000 ending at 106105.790 ns gave 00000000 with OKAY, expected 4d545001
   handshake: the core captured the request at ... ns, 276 ps after the slave changed its word
   handshake: part burst4: HANDSHAKE FAIL

==============  =========  ==============  =========  ===========  ============  ======================
Part            RTL        Violations      Left-over  Wrong OKAY   Changing      Latest late ERROR,
                                           takes      words        captures      ns after ``rst_n``
==============  =========  ==============  =========  ===========  ============  ======================
burst2          before     6               2          0            1             13.3
burst4          before     132             148        16           50            13.8
burst5          before     162             157        0            27            18.7
every part      after      0               0          0            0             18.8 (burst1)
==============  =========  ==============  =========  ===========  ============  ======================

The resets part and burst0, burst1 and burst3 pass on the slave before the mend as well. Before the
mend the closest answer change was 2 ps before a taking edge, after it 5,103 ps; the closest request
word change before a capture was 276 ps before the mend and 2,275 ps after it. The older bad input
``handshake_left_over_ack`` fails in all six burst parts. ``make checks-selftest`` ran its three
handshake cases, and each failed as it should.

Not covered: writes, and metastable windows other than 100 ps. The request word's own crossing
delays are not simulated; the capture check requires the word to be still for the 1,111 ps bound
instead.

ECO check
---------

flow/eco_function.tcl applied to the finished database of run ``signoff_handshake``, written without
routing, and compared by ``signoff run --only equiv,rtl`` with the synthesis of the mended RTL
(``make resynth``): equiv 6 of 6 items and rtl 6 of 6 items pass. The same comparison of the
database without the ECO fails equiv (``u_ahb.drain_q`` has no partner).

``signoff run --only lock,design,bench,coverage,mutants`` on the mended RTL: lock, design, bench (16 of
16 items), coverage and mutants pass, with survivors 3, 6, 18 and 98 as before.
