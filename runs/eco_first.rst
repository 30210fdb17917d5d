First ECO attempt
=================

The ECO stage (``flow/eco.tcl``) ran on a copy of the routed database of run ``finish_strip``. Its
first try read only ``extract_parasitics``, which leaves the timer on its estimates, and reported
setup +170.4 ps at SS where sign-off reads -188.6 ps. With the SPEF written and read back for each
corner, its starting figures equal sign-off's::

   [INFO FLW-1001] Before the ECO: setup WNS -188.58 ps at SS, hold WNS -119.83 ps at FF

The timing repair then found 1,053 violating endpoints, reached -85.4 ps after 50 moves, and stopped::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_ch1/u_read_buffer/slot_any$_SDFF_PN1_/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ch1/u_queue/place15571/Y' and
   net 'u_ch1/u_queue/net15570' at grid (212895, 47025): found route to 1 pins, expected 9

The stage calls ``global_route -start_incremental`` ahead of the repair, so the resizer takes the
parasitics of changed nets from global routes, and on a database loaded from disk after detailed
routing it found no complete global route for this net. Nothing was written. A second try with a plain
``global_route`` added ahead of ``-start_incremental`` stopped on the same net with the same message.
Its log holds no line of the global router, so whether that call rerouted the design is not known.
The cause is not found yet; the net
``u_ch1/u_queue/net15570`` (9 pins, driven by a placement buffer inside the region) is where to start.
