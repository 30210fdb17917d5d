Integration notes
=================

This page lists what the chip around Sukhona-MTP must provide. The ports and registers are in
:doc:`interface`, and the floorplan, supplies and clocks in :doc:`specification`.

DRAM controllers
----------------

Both DRAM controllers must be reset by ``rst_n``. The block drops every outstanding request at a core
reset and forgets its read-return slots, so a read return that crossed the reset would otherwise be
taken for a new read's data. The channel 1 controller must also be reset by ``ch1_reset``, which is
high whenever channel 1 is not on. It must discard every command and read return that it holds when
``ch1_reset`` rises, because the block completes those requests itself after a rail loss and reuses
the slots after power-up.

A controller applies DRAM timing and refresh by holding ``chN_cmd_ready`` low, and it may hold it low
for as long as it needs. It must keep every row open that the commands left open. When it closes rows
for an all-bank refresh, it must activate again every row that was open before the refresh, before it
raises ``chN_cmd_ready``, because the scheduler issues row hits without activate. A write arrives as
two transfers with nothing between them. Read data may be returned in any order, with the two beats of
a slot in either order; ``chN_rd_ready`` is high whenever the controller may return data.

Channel 1 supply
----------------

The board regulator for ``VDD_CH1`` is enabled by ``pwr_ch1_req`` and reports ``pwr_ch1_good``. The
power-good signal must rise only once the rail is within its range, it must fall once
``pwr_ch1_req`` has fallen (channel 1 powers up again only after it has seen power-good low), and it must fall at least 4 core
periods (4.444 ns) before the rail leaves its range. In that time the block synchronizes it (two
edges), sets its isolation register (one edge) and closes the clamps. A rail that collapses faster
than that can let unknown values through the clamps before they close.

``VDD_CH1`` feeds only the channel 1 region. Every signal from the region to the rest of the block
passes an AND clamp in always-on rows, and every clamp output is 0 while channel 1 is isolated, so the
read-return path of channel 1 is idle. The ``ch1_cmd_*`` ports come from an always-on port register
after the clamps, so ``ch1_cmd_valid`` reads 0 in that state and the other ``ch1_cmd_*`` outputs are
free while it is low. ``ch1_reset`` is high in that state, and ``ch1_rd_ready`` low from one edge
after isolation is set. The block has no level shifters: both rails run at the same voltage.

Clocks and resets
-----------------

``clk`` and ``hclk`` come from separate sources with no fixed phase. Both resets may be asserted
asynchronously and must be released for at least two edges of their clock before the first transfer.
``test_mode`` and ``scan_en`` must be tied low in operation.

Configuration
-------------

After core reset every HDM range is disabled, so every request is answered as a decode miss until
software programs the ranges. Program ``HDM_BASE_i``, ``HDM_LIMIT_i`` and ``HDM_DPA_i`` before setting
``HDM_CTRL_i.enable``. Change a range only while no traffic decodes through it.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``, from the newest database:
the one after the threshold-voltage stage that follows the ECO, or the newest one before it while
the ECO or that stage fails (see the README's status):

=======================  ==============================================================
File                     Content
=======================  ==============================================================
``mtp.gds``              the layout, with the kit's cells merged
``mtp.lef``              abstract with pins and obstructions
``mtp_slow.lib``         timing model at SS (0.63 V, 100 C), written in its own session
``mtp_fast.lib``         timing model at FF, written in its own session, so that it does
                         not take the slow corner's clock-to-output delays
``mtp.v``                final netlist, without taps, fill and decaps
``mtp.spef``             parasitics extracted by OpenRCX
``sdc/``                 the constraints of ``func``, ``ch1off`` (with ``func``) and
                         ``shift``
``mtp.upf``              the power intent
``ir/``                  static drop maps of ``VDD`` and ``VDD_CH1`` from the flow's
                         own drop analysis at the final report
=======================  ==============================================================

The Liberty views come from the flow's SDC, which sets a driving cell on every input, so their
input arcs include that driver. The macros have a typical timing view only, so every figure of the
views that passes through a macro is an estimate.
