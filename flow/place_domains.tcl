# Domain membership before legalization

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

mtp::wrap_detailed_placement
