# Figures of the final database and its picture

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl
source $::env(MTP_FLOW)/reports.tcl

set block [mtp::block]
set reports [mtp::setting REPORTS_DIR]

# Cells, area and threshold flavours; fill, taps and physical cells aside
set core [$block getCoreArea]
set core_area [expr {[mtp::to_um [$core dx]] * [mtp::to_um [$core dy]]}]
set area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [mtp::area_um2 $master]}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + [mtp::area_um2 $master]}]
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

# Slack at each corner with the extracted parasitics
set slack {}
foreach scene [sta::scenes] {
  lappend slack $scene [mtp::scene_slack $scene max] [mtp::scene_slack $scene min]
}

# Routing violations left by the detailed router
set drc_file [file join $reports 5_route_drc.rpt]
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}

set summary [open [file join $reports mtp_final.txt] w]
puts $summary [format "cells %d" $cells]
puts $summary [format "std_cell_area_um2 %.0f" $area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavours SL] / $cells}]]
foreach {name setup hold} $slack {
  puts $summary "setup_wns_${name}_ps $setup"
  puts $summary "hold_wns_${name}_ps $hold"
}
puts $summary [format "route_drc_violations %d" $violations]
close $summary
utl::info FLW 955 "Final: $cells cells, [format %.0f $area] um2 of standard cells, $violations routing violations, slack $slack"

set ::env(MTP_IMAGE) [file join $reports mtp_final.png]
gui::show "source [file join [mtp::setting MTP_FLOW] layout_image.tcl]" false

# Save the drop analysis of each supply as a picture
set ::env(MTP_IR_NETS) [list $mtp::always_on_net $mtp::switched_net]
gui::show "source [file join [mtp::setting MTP_FLOW] ir_maps.tcl]" false
