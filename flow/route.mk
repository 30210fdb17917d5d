# Routing settings

# Domain-aware legalization and supplies of the resizer's cells at global route
export PRE_GLOBAL_ROUTE_TCL = $(MTP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(MTP_FLOW)/grt_post.tcl

# Antennas: repaired after global route and again after detailed route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
