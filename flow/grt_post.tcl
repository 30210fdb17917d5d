# After global route: timing repair on the global routes, supplies of the new cells, figures of the stage

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set reports [mtp::setting REPORTS_DIR]
set block [mtp::block]

# Repair slew, setup and hold on the global routes, before detailed routing
# The stock repair inside global route is skipped (flow/route.mk); this one legalizes with the
# domain-aware placement and locks every unchanged cell meanwhile. The global route's estimate lay
# within 10.2 ps of the extracted setup slack and 3.8 ps of the hold slack of the routed database
# (runs signoff_clean and grt_repair_trial). The resizer estimates the nets that it changes from
# placement, as in the ECO; the changed nets are then routed by the incremental global router, in
# this session, where it is fast (runs/grt_repair_trial.rst: 22 minutes for the whole trial).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 953 [format "Before the repair on global routes: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# Repair in rounds, each judged on the global routes of the last
# The resizer estimates the nets that it changes from placement, which gave 0.6 of the routed wire
# delay (run wire_model), so one round overrates its own gain: in run wire_port_trial its own figure
# ended at -1.9 ps and the global routes then gave -114.3 ps. A further round starts from the global
# routes of the nets that the last one changed.
set_dont_use [mtp::setting DONT_USE_CELLS]
set_placement_padding -global -left [mtp::setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT] \
  -right [mtp::setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
set rounds [mtp::setting MTP_GRT_REPAIR_ROUNDS]
for {set round 1} {$round <= $rounds} {incr round} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  est::set_parasitics_src placement
  global_route -start_incremental
  repair_design -slew_margin [mtp::setting MTP_GRT_SLEW_MARGIN] -verbose
  repair_timing -setup_margin [mtp::setting MTP_GRT_SETUP_MARGIN] -hold_margin [mtp::setting HOLD_SLACK_MARGIN] \
    -repair_tns 100 -verbose

  # Lock every unchanged cell while the new and resized ones are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  mtp::connect_supplies
  global_route -end_incremental -verbose \
    -congestion_report_file [file join $reports congestion_post_mtp_repair_$round.rpt]
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 954 [format "Repair round %d on global routes: setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
}
check_antennas -report_file [file join $reports grt_repair_antennas.log]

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
