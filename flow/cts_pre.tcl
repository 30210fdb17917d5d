# Before the clock tree: clock wire model, macro clock pins off the tree, domain-aware legalization,
# gated trees into their domain

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl
source $::env(MTP_FLOW)/clocks.tcl

mtp::clock_wire_model
mtp::detach_macro_clocks
mtp::wrap_detailed_placement
mtp::wrap_clock_tree_synthesis
