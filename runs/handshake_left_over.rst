Run handshake_left_over: register answers taken on a left-over acknowledge
===========================================================================

``make handshake-check`` gained burst parts and a synchronizer model, and ran on the RTL before the
mend (commit 782025d, kept as ``tests/cases/handshake_left_over_ack``), on the mended RTL (commit
abf9022, test files of commit 1f1061a) and on that RTL with other drain lengths.

Cause and fix
-------------

After a short fabric reset the slave could lower its request on a left-over acknowledge after the
core had already taken the request. The core then answered with a one-cycle acknowledge, the slave
raised the request again with the same tag, and the core served it a second time. From then on every
request was served twice, and the slave took each answer on the synchronized pulse of the first
service while it compared ``ack_tag`` and captured ``ack_rdata`` straight from the core side, which
the second service had just loaded.

The register block now returns the captured request tag as the answer's tag, so the tag changes one
core period before the acknowledge rises and stays until a period after it falls. The slave passes
the tag through its own two-flop synchronizer (``u_tag_sync``) and compares the synchronized tag, and
after a fabric reset it raises no request for six ``hclk`` periods after the reset ends, eight after
the request fell. The core sees a cut request fall at most three core periods late and lowers its
acknowledge a period after that, and the fall passes the synchronizer in at most three ``hclk``
periods, under 15 ns in all. The core then serves each request once, and the read data never change
while the slave can take them. The tag's crossing is bounded by 555 ps, so that a new tag always
arrives before the acknowledge that goes with it.

Check
-----

The check's four burst parts each run 480 short fabric resets over ten back-to-back reads of a
pipelined master, at four clock period pairs within 2% of the rated ones. Three of them delay the
handshake crossings by their bounds and let a first synchronizer stage resolve either way within
100 ps of a change (doc/checks.rst). Before the mend::

   handshake: violation at the hclk edge at 45191.905 ns: tag and ack_rdata 00024180c -> 14d545001 at 45191.080 ns, 825 ps before the edge, taken
   handshake: answer taken at 45191.905 ns on acknowledge pulse 2557 while the core has raised pulse 2558
   handshake: part burst0: HANDSHAKE FAIL

============  ===================  ============  ======================  ====================
Part          Before, violations   Before,       After, violations and   After, closest
              and left-over takes  closest, ps   left-over takes         change, ps
============  ===================  ============  ======================  ====================
resets        0 and 0              5,558         0 and 0                 5,559
burst0        90 and 122           836          0 and 0                 5,556
burst1        67 and 242           13            0 and 0                 6,508
burst2        123 and 121          6             0 and 0                 5,104
burst3        12 and 27            422           0 and 0                 6,041
============  ===================  ============  ======================  ====================

The same parts with the drain changed in the mended RTL:

=====  =====================================================================
Drain  Result
=====  =====================================================================
0      all four burst parts fail, closest change 1 ps, 301 left-over takes
1      burst1 (every crossing slow) fails, 281 ps, 39 left-over takes
2      pass
3      pass
6      pass (the RTL)
=====  =====================================================================

Before the model had delays, a drain of 1 passed every part, so the zero-delay check alone could not
set the drain. With the tag delayed by the old 1,111 ps bound (burst2's clocks) the check still
passed. That bound lets a tag reach its synchronizer up to 22 ps after the acknowledge when ``clk``
runs 2% fast, so the slave can see one edge of an acknowledge with the old tag and lower its request,
and the core then serves the request twice without changing an answer that the slave takes. The
half-period bound comes from that reasoning, not from a failed run.

Not covered: writes, the request word that crosses to the core, and metastable windows other than
100 ps. ``make bench`` (16 of 16 items), coverage and mutants (27 of 30 and 19 of 20,
survivors 3, 6, 18 and 98 as before) passed on abf9022 (coverage 100% of lines, 99.8% of branches) with ``signoff run --only
lock,design,bench,coverage,mutants``.
