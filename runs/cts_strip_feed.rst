Run: a clock branch of its own for the east strip
=================================================

The port-skew miss of run ``signoff_packed`` (89.1 ps against 55.6 ps at SS, 291 of 3344 port
registers) sits at the channel 1 port registers in the always-on strip east of the region. Runs
``cts_bypass`` and ``cts_strip_feed`` repeated the clock tree stage (``do-cts`` at 8 threads) on the
placed database of run ``signoff_packed``, with the rest of the flow unchanged, to find the cause
and test a fix. Neither went past the tree stage.

Cause
-----

The arrivals below come from a script outside the flow that reads the tree stage's database with
placement parasitics, the platform's clock wire model and the slow corner, and averages sign-off's
arrival measure (the SDC helper's latencies) over the 16,997 registers on ``clk`` and over the 935 in
the strip. The strip's latest register had this clock path on the tree of run ``signoff_packed``::

   clkbuf_6_58_0_clk_regs/Y     (BUFx12)  35.6 ps   402.1 ps
   clkbuf_7_117__f_clk_regs/Y   (BUFx8)   35.9 ps   438.0 ps   fanout 9, x = 139 um
   clkbuf_leaf_1112_clk_regs/Y  (BUFx8)  174.8 ps   612.8 ps   x = 261 um, in the strip

The tree builder put the leaf buffers in the strip, beside their registers, but drove them from
last-level buffers west of the region, 122 um away, since the region's rows take no always-on
buffer. Each such wire reaches up to ten leaves spread along the strip, and it took about 120 ps.

The first attempt (run ``cts_bypass``) removed the fanout-1 buffers on the branches that clock only
the strip, such as ``clkbuf_7_126`` ahead of the long-wire buffer ``wire20462``. It took out two
buffers over 184 of the 935 strip registers and moved the strip's mean by 4.3 ps, since the long
wires stayed. It was dropped.

Fix
---

``mtp::feed_strip_clock`` (``flow/clocks.tcl``, called in ``flow/cts_post.tcl`` before the repair)
gives the strip a branch of its own. It finds the register tree's leaf buffers in the strip (109),
sorts them into bands of 40 um of the strip's height (5), puts a ``BUFx12`` in the strip for each
band and one more that drives the band buffers, and moves each leaf to its band's buffer. Twelve old
buffers that then drove nothing were removed. The branch starts from a net of the old path to the
strip. The script tries the nets from the deepest upwards and keeps the one that brings the strip's
mean arrival closest to the mean of all registers (flow's clock wire model on M5):

.. code-block:: text

   Strip branch from clknet_6_63_0_clk_regs: 935 strip registers at 543.8 ps against 427.7 ps over all (+116.2)
   Strip branch from clknet_4_15_0_clk_regs: 935 strip registers at 495.5 ps against 425.3 ps over all (+70.2)
   Strip branch from clknet_3_7_0_clk_regs: 935 strip registers at 435.8 ps against 422.2 ps over all (+13.6)
   Strip branch from clknet_2_3_0_clk_regs: 935 strip registers at 415.6 ps against 423.9 ps over all (-8.3)
   Strip branch: 109 leaf buffers in 5 bands, from clknet_2_3_0_clk_regs (-8.3 ps from the mean); 12 old buffers removed

Results
-------

=====================================  ==================  ==================
Tree stage (same placed database)      ``signoff_packed``  ``cts_strip_feed``
=====================================  ==================  ==================
strip registers, mean arrival          +57.5 ps            +23.6 ps
strip registers, latest arrival        +105.9 ps           +34.0 ps
hold WNS before the repair (FF)        -106.5 ps           -76.6 ps
hold buffers inserted by the repair    8,028               7,029
setup WNS after the repair (SS)        +0.1 ps             +0.1 ps
hold WNS after the repair (FF)         +7.9 ps             +7.9 ps
=====================================  ==================  ==================

Arrivals are against the mean of all registers on ``clk`` (471.0 and 474.4 ps) in the outside
script. The flow's own estimate with its M5 wire model puts the strip 8.3 ps early instead. The
hold gain comes from the paths from channel 1 into the port registers, which were the sign-off's
worst hold paths, and whose capture clock is now earlier.

Not run
-------

No run has taken this tree through routing, so the sign-off's port skew, clock slew and hold with
the new branch are not measured. The strip's new wires cross the region on the clock layers, as the
old ones did. The committed code differs from the trial's in its message numbers and in two error
checks (no leaf found, no start net left). It was run once more on the tree database of run
``signoff_packed`` up to the choice of the start net, with the same choice.
