# Placement settings

export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Pack the cells a fifth of the way from their uniform spread toward full density
export PLACE_DENSITY_LB_ADDON = 0.20

export POST_GLOBAL_PLACE_TCL = $(MTP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(MTP_FLOW)/place_domains.tcl
export POST_DETAIL_PLACE_TCL = $(MTP_FLOW)/place_report.tcl

# Timing repair on the placed design with ideal clocks; its result is the placed database
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MTP_FLOW)/place_repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(MTP_FLOW)/place_repair_post.tcl

# The stock stages erase the floorplan's settings, so the macro halo is passed on under a name of its own
export MTP_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# Legalization may move a cell 60 um across and 40 um up or down (flow/domains.tcl says why)
export MTP_PLACE_MAX_DISPLACEMENT = 60 40

# Slew margin of the placement repairs, in percent of each pin's limit
# Routed slews reached 1.52 times the calibrated placement estimate at the 99.9th percentile of pins
# estimated at 200 ps or more (run wire_model), and 1 - 1/1.52 is 34%.
export SLEW_MARGIN = 35
