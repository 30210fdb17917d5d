# Finishing settings

# M8 and M9 carry the grid and bumps; the platform gives them no resistance, so the final report's
# drop analysis takes the extraction rules' values
export MTP_TOP_LAYER_RC = M8 8.4e-3 M9 8.9e-3
export PRE_FINAL_REPORT_TCL = $(MTP_FLOW)/finish_pre.tcl
export POST_FINAL_REPORT_TCL = $(MTP_FLOW)/finish_post.tcl

# Drop analysis of both supplies at the slow corner's voltage
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_CH1 0.63
export GND_NETS_VOLTAGES = VSS 0.0
