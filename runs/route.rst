Routing
=======

First attempt
-------------

The first routing run (``route_first``) took the database of the first clock tree (``cts_first``)
through pin access and global routing without overflow (31.6% of the M2 to M7 resources used, 1.39 m
of wire) and then stopped in the stock stage's own timing repair::

   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  u_ch1_port/wire31494
   [INFO DPL-0035]  u_ch1/u_queue/wire31493
   [INFO DPL-0035]  u_ch1/u_write_buffer/u_byte_en/wire31491
   [INFO DPL-0035]  u_ch1/u_read_buffer/wire31499
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` splits long wires with buffers and legalizes them itself, before the stage's own
``detailed_placement``, so the domain step that runs ahead of every ``detailed_placement`` never saw
them. Each of the four sat on a net between the region and the always-on strip, deep enough inside the
region that no legal site of its domain lay within the legalizer's reach. The route stage now skips
the repair inside global routing (``SKIP_INCREMENTAL_REPAIR``). Timing is repaired after the tree,
and the routed database gets the ECO stage.

Second attempt
--------------

The second run started from the clock tree of the 11 um strip floorplan (``cts_strip``, setup WNS
-0.5 ps and hold WNS 2.7 ps after repair) and routed globally without overflow, using 28.6% of the
resources with 1.28 m of wire:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1018715        412838           40.53%             0 /  0 /  0
   M3             1401669        599584           42.78%             0 /  0 /  0
   M4             1075682        314151           29.20%             0 /  0 /  0
   M5             1171690        232608           19.85%             0 /  0 /  0
   M6              872872        219475           25.14%             0 /  0 /  0
   M7              879997         54276            6.17%             0 /  0 /  0
   Total          6420625       1832932           28.55%             0 /  0 /  0

Detailed routing (``detailed_route``, eight threads) took 1 hour 51 minutes and 43 GB of memory at
its peak. Violations after each pass fell from 44,989 to 8,005, 6,162, 258 and 22, and four were
left after all 64 passes, every one a metal spacing on M4 at a read-return macro::

   violation type: Metal Spacing
     srcs: net:u_ch0/read_data0\[0\] inst:u_ch0/u_read_buffer/u_beat0/u_macro
     bbox = (58.0540, 62.2080) - (58.0900, 62.2560) on Layer M4

The four are the wires to ``rd_out[0]`` of the four read-return macros. That pin lies at the top end
of the macro's pin column, and the write-data macro of the same column abuts the read-return macro
there, so the pin's wire has no room to leave it clear of the next macro's obstruction. The fix
belongs to the floorplan: the two macros of a column need a gap of a few tracks between them.
check_antennas found no violation; the kit's LEF has no antenna rules.

