# Before global route: domain-aware legalization for the resizer's buffers

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

mtp::wrap_detailed_placement
