# Before global route: domain-aware legalization for the resizer's buffers

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

mtp::wrap_detailed_placement

# Keep clock nets on M4 to M7
# The tree and its repair model clock wires on M5. Left to the router, half of the clock wire length
# went on M2 and M3, which have about twice the resistance, and the routed tree no longer matched the
# one that timing was repaired against.
set_routing_layers -signal [mtp::setting MIN_ROUTING_LAYER]-[mtp::setting MAX_ROUTING_LAYER] \
  -clock [mtp::setting MTP_CLOCK_ROUTING_LAYERS]
