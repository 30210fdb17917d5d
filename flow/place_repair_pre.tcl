# Before timing repair on the placed design: domain-aware legalization

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

mtp::wrap_detailed_placement
