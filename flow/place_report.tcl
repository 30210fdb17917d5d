# Placement figures, supplies and picture

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set block [mtp::block]
set reports [mtp::setting REPORTS_DIR]

# Connect the cells that placement added, then hold every cell to its rail
mtp::connect_supplies
set faults {}
if {[mtp::check_supplies] > 0} {
  lappend faults "supply pins open or on the wrong rail"
}
foreach net_name [list $mtp::always_on_net $mtp::switched_net $mtp::ground_net] {
  if {[catch {check_power_grid -net $net_name -error_file [file join $reports grid_$net_name.rpt]}]} {
    lappend faults "$net_name grid not connected"
  }
}

# Hold the macros inside the core, apart from each other and from the keep-out
set core [$block getCoreArea]
set keepout [mtp::keepout_box]
set macros [mtp::macros]
foreach macro $macros {
  set box [$macro getBBox]
  set inside_core [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign $keepout kx0 ky0 kx1 ky1
  set in_keepout [expr {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0}]
  if {!$inside_core || $in_keepout || ![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
    lappend faults "macro [$macro getName] is not legal"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
      && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Count cells, area and threshold flavours
set core_area [expr {[mtp::to_um [$core dx]] * [mtp::to_um [$core dy]]}]
set area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [mtp::area_um2 $master]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slvt_pct [expr {100.0 * [dict get $flavours SL] / $cells}]

# Time both corners with placement parasitics
estimate_parasitics -placement
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > [file join $reports mtp_place_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > [file join $reports mtp_place_hold.rpt]
report_tns -digits 1 > [file join $reports mtp_place_tns.rpt]

# Estimate congestion with a global route that may overflow
set overflow_file [file join $reports mtp_place_congestion.rpt]
global_route -allow_congestion -congestion_report_file $overflow_file
set overflow 0
if {[file exists $overflow_file]} {
  set handle [open $overflow_file]
  set overflow [regexp -all {<item>} [read $handle]]
  close $handle
}

# Every endpoint constrained, and every constraint of the project's SDC matching something
# An endpoint that only a set_max_delay bounds (an asynchronous input) is listed by check_setup too,
# so each listed pin is timed once more and counts only when no path reaches it
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
foreach line [split $listing "\n"] {
  set pin_name [string trim $line]
  if {![string match "  *" $line] || $pin_name eq ""} {
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins $pin_name] -format end
  if {[string match "*No paths found*" [sta::redirect_string_end]]} {
    lappend unconstrained $pin_name
  }
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $listing -> listed] && $listed > 0 && [llength $unconstrained] == 0} {
  utl::info FLW 984 "$listed endpoints listed by check_setup are bounded by set_max_delay."
}
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints: [join $unconstrained {, }]"
}
utl::redirectStringBegin
read_sdc [mtp::setting MTP_SDC]
set unmatched [regexp -all -inline {STA-0(349|350|351|352|363|366|391|473)[^\n]*} [utl::redirectStringEnd]]
if {[llength $unmatched] > 0} {
  lappend faults "constraints that match nothing: [join $unmatched {; }]"
}

set summary [open [file join $reports mtp_place.txt] w]
puts $summary [format "cells %d" $cells]
puts $summary [format "utilization_pct %.1f" [expr {100 * $area / $core_area}]]
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "lvt_cells %d rvt_cells %d slvt_cells %d" [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "congested_gcells %d" $overflow]
puts $summary [format "core_area_um2 %.0f" $core_area]
close $summary
utl::info FLW 981 [format "Placed: %d cells, %.1f%% utilization, %.1f%% SLVT, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, %d congested gcells" \
  $cells [expr {100 * $area / $core_area}] $slvt_pct $setup_wns $setup_tns $hold_wns $overflow]

# Save a picture of the placed layout
set ::env(MTP_IMAGE) [file join $reports mtp_place.png]
gui::show "source [file join [mtp::setting MTP_FLOW] layout_image.tcl]" false

foreach fault $faults {
  utl::warn FLW 982 $fault
}
if {[llength $faults] > 0} {
  utl::error FLW 983 "[llength $faults] placement checks failed."
}
