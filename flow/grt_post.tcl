# After global route and its repair: supplies of the new cells, figures of the stage

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set reports [mtp::setting REPORTS_DIR]
mtp::connect_supplies
if {[mtp::check_supplies] > 0} {
  utl::error FLW 951 "Supply pins open or on the wrong rail after global route."
}
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins} -digits 1 \
  > [file join $reports mtp_grt_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > [file join $reports mtp_grt_hold.rpt]
utl::info FLW 952 [format "After global route: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
