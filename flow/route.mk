# Routing settings

# Domain-aware legalization and supplies of the resizer's cells at global route
export PRE_GLOBAL_ROUTE_TCL = $(MTP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(MTP_FLOW)/grt_post.tcl

# Antennas: repaired after global route and again after detailed route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# No stock repair inside global route: the resizer legalizes its long-wire buffers itself, with no
# hook for the domain step, and an always-on buffer it drops deep inside the region cannot be
# legalized (DPL-0036). flow/grt_post.tcl repairs instead, with the domain-aware legalization.
export SKIP_INCREMENTAL_REPAIR = 1
# Setup margin of that repair, for the step from global routes to extracted wires (10.2 ps at SS in
# runs cts_clean and signoff_clean)
export MTP_GRT_SETUP_MARGIN = 15

# Clock nets stay on the layers whose resistance the tree was built with (M5 model)
export MTP_CLOCK_ROUTING_LAYERS = M4-M7
# Slew margin of that repair, in percent of each pin's limit: routed slews reached 1.41 times the
# global-route estimate and 1.52 times the placement estimate of the nets that the repair changes, at
# the 99.9th percentile (run wire_model)
export MTP_GRT_SLEW_MARGIN = 35
# Rounds of that repair: a second one starts from the global routes of the nets that the first changed
export MTP_GRT_REPAIR_ROUNDS = 2
