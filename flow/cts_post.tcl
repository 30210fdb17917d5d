# After the clock tree: macro clocks back on the tree, constraints against the built tree, timing repair

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl
source $::env(MTP_FLOW)/clocks.tcl

set reports [mtp::setting REPORTS_DIR]
mtp::wrap_detailed_placement
mtp::attach_macro_clocks

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source [mtp::setting MTP_SDC]
mtp::clock_wire_model
estimate_parasitics -placement
mtp::feed_strip_clock

# Move registers far from their leaf buffer to a nearer leaf of their branch
set ::mtp::port_clock_nets {}
mtp::reattach_far_registers [mtp::setting MTP_CLOCK_REGISTER_REACH]
estimate_parasitics -placement

# Move the leaves of port registers that lie too far from the mean clock arrival
proc mtp::estimate_all {nets} {
  estimate_parasitics -placement
}
mtp::balance_port_leaves {*}[mtp::setting MTP_PORT_SKEW_WINDOW] 4 mtp::estimate_all
source [mtp::setting MTP_SDC]
mtp::report_tree [file join $reports mtp_cts_tree.rpt]
utl::info FLW 948 [format "Before repair: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the new cells, then the figures of the stage
mtp::connect_supplies
if {[mtp::check_supplies] > 0} {
  utl::error FLW 949 "Supply pins open or on the wrong rail after the tree."
}
mtp::report_tree [file join $reports mtp_cts_tree_repaired.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins} -digits 1 \
  > [file join $reports mtp_cts_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > [file join $reports mtp_cts_hold.rpt]
utl::info FLW 950 [format "After the tree: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
