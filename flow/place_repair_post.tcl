# After timing repair on the placed design: supplies of the new cells, placed timing at both corners

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set reports [mtp::setting REPORTS_DIR]
mtp::connect_supplies
if {[mtp::check_supplies] > 0} {
  utl::error FLW 956 "Supply pins open or on the wrong rail after placed timing repair."
}
set slvt 0
set cells 0
foreach inst [[mtp::block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance input_pin} -digits 1 \
  > [file join $reports mtp_place_repaired_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > [file join $reports mtp_place_repaired_hold.rpt]
set summary [open [file join $reports mtp_place_repaired.txt] w]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
utl::info FLW 957 [format "Placed and repaired: %d cells, %.1f%% SLVT, setup WNS %.1f ps TNS %.1f ps" $cells \
  [expr {100.0 * $slvt / $cells}] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
