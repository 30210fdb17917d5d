# Macro placement

source $::env(MTP_FLOW)/setup.tcl

set block [mtp::block]
set core [$block getCoreArea]
set core_x0 [mtp::to_um [$core xMin]]
set core_y0 [mtp::to_um [$core yMin]]
set core_x1 [mtp::to_um [$core xMax]]
set core_y1 [mtp::to_um [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]
lassign [lmap value [mtp::keepout_box] {mtp::to_um $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign [lmap value [mtp::region_box] {mtp::to_um $value}] region_x0 region_y0 region_x1 region_y1
set halo [mtp::setting MACRO_ROWS_HALO_X]
set density [mtp::setting MTP_STRIP_DENSITY]

# Find each channel's data macros, south row first, and its byte-enable regfile
foreach channel {0 1} {
  set rams($channel) {}
  set regfile($channel) ""
}
set row_units [mtp::setting MTP_MACRO_ROW_UNITS]
set ordered {}
foreach macro [mtp::macros] {
  set name [$macro getName]
  set row [lsearch -exact $row_units [lindex [split $name /] 1]]
  lappend ordered [list $row $name $macro]
}
foreach item [lsort -index 0 -integer [lsort -index 1 -dictionary $ordered]] {
  lassign $item row name macro
  if {![regexp {^u_ch([01])/} $name -> channel]} {
    utl::error FLW 950 "Macro $name belongs to no channel."
  }
  switch -glob [[$macro getMaster] getName] {
    fakeram7_64x256 {
      if {$row < 0} {
        utl::error FLW 951 "Macro $name is in no unit of MTP_MACRO_ROW_UNITS."
      }
      lappend rams($channel) $macro
    }
    fakeregfile_64x64 { set regfile($channel) $macro }
    default { utl::error FLW 951 "Macro $name has no place in the floorplan." }
  }
}
foreach channel {0 1} {
  if {[llength $rams($channel)] != 4 || $regfile($channel) eq ""} {
    utl::error FLW 952 "Channel $channel needs four 64x256 macros and one regfile."
  }
}
set ram_master [[lindex $rams(0) 0] getMaster]
set ram_width [mtp::to_um [$ram_master getWidth]]
set ram_height [mtp::to_um [$ram_master getHeight]]
set regfile_master [$regfile(0) getMaster]
set regfile_width [mtp::to_um [$regfile_master getWidth]]
set regfile_height [mtp::to_um [$regfile_master getHeight]]

# Area of the cells whose names start with any of the given instance paths
proc mtp::unit_area {prefixes} {
  set area 0.0
  foreach inst [[mtp::block] getInsts] {
    foreach prefix $prefixes {
      if {[string match "$prefix/*" [$inst getName]]} {
        set area [expr {$area + [mtp::area_um2 [$inst getMaster]]}]
        break
      }
    }
  }
  return $area
}

set channel_width [mtp::pin_channel $ram_master]

# Place channel 0 east of the link logic and north of its port registers
set link_area [mtp::unit_area [mtp::setting MTP_LINK_INSTANCES]]
set west_gap [expr {$link_area / ($core_height * $density)}]
set block_width [expr {2 * $ram_width + $channel_width}]
set port_area [mtp::unit_area [mtp::setting MTP_CH0_PORT_INSTANCE]]
set south_gap [expr {max([mtp::setting MTP_MACRO_SOUTH], $port_area / ($block_width * $density))}]
set left_x [mtp::snap [expr {$core_x0 + $west_gap}] $mtp::site_width]
set bottom_y [mtp::snap [expr {$core_y0 + $south_gap}] $mtp::row_height]
utl::info FLW 954 [format "Channel 0 columns from x %.2f (link logic %.0f um2) and y %.2f (port registers %.0f um2)" \
  $left_x $link_area $bottom_y $port_area]

# Stand each channel's macros as two facing columns, pins toward the channel between them
# The macros of a column stand a few rows apart: abutted, the wire to the top pin of the lower macro
# had no room to clear the upper macro's obstruction and broke the M4 spacing rule.
proc mtp::place_columns {rams left_x bottom_y ram_width ram_height channel_width} {
  set right_x [expr {$left_x + $ram_width + $channel_width}]
  set upper_y [expr {$bottom_y + ceil(($ram_height + [mtp::setting MTP_MACRO_STACK_GAP]) / $mtp::row_height - 1e-9) * $mtp::row_height}]
  set places [list \
    [list $left_x $bottom_y MY] [list $right_x $bottom_y R0] \
    [list $left_x $upper_y MY] [list $right_x $upper_y R0]]
  foreach macro $rams place $places {
    lassign $place x y orient
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
  }
}
mtp::place_columns $rams(0) $left_x $bottom_y $ram_width $ram_height $channel_width
set regfile_x [mtp::snap [expr {$left_x + $block_width + 2 * $halo}] $mtp::site_width]
place_macro -macro_name [$regfile(0) getName] -location [list $regfile_x $bottom_y] -orientation MY

# Place channel 1 above the keep-out against the region's east edge
# Halos meet the region edge and the keep-out, so no row sliver too narrow for a strap is left.
set left_x [mtp::snap_down [expr {$region_x1 - $halo - $block_width}] $mtp::site_width]
set bottom_y [expr {$core_y0 + [mtp::snap [expr {$keepout_y1 + $halo - $core_y0}] $mtp::row_height]}]
if {$left_x < $region_x0 + $halo || $bottom_y + 2 * $ram_height + [mtp::setting MTP_MACRO_STACK_GAP] > $core_y1 - $halo} {
  utl::error FLW 955 [format "Channel 1 columns (%.1f x %.1f um) do not fit in the region above the keep-out." \
    $block_width [expr {2 * $ram_height}]]
}
mtp::place_columns $rams(1) $left_x $bottom_y $ram_width $ram_height $channel_width

# Place its regfile south of the columns and east of the keep-out, pins east toward the scheduler
set regfile_x [expr {$core_x0 + [mtp::snap [expr {$keepout_x1 + $halo - $core_x0}] $mtp::site_width]}]
set regfile_y [expr {$core_y0 + [mtp::snap_down [expr {$bottom_y - 2 * $halo - $regfile_height - $core_y0}] $mtp::row_height]}]
place_macro -macro_name [$regfile(1) getName] -location [list $regfile_x $regfile_y] -orientation MY

# Fix the macros and block placement in their halos
# Tapcell leaves no rows in the halos, but global placement would count them as free and put cells
# there. The blockages ring each macro without covering it, since placement would count a macro
# under a blockage twice.
set halo_y [mtp::setting MACRO_ROWS_HALO_Y]
set site_pitch [mtp::to_dbu $mtp::site_width]
set row_pitch [mtp::to_dbu $mtp::row_height]
set macros [mtp::macros]
foreach macro $macros {
  $macro setPlacementStatus FIRM
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set dx [mtp::to_dbu $halo]
  set dy [mtp::to_dbu $halo_y]
  set ring [list \
    [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] $x0 [expr {$y1 + $dy}]] \
    [list $x1 [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]] \
    [list $x0 [expr {$y0 - $dy}] $x1 $y0] \
    [list $x0 $y1 $x1 [expr {$y1 + $dy}]]]
  foreach rect $ring {
    lassign $rect rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, [$core xMin])}]
    set ry0 [expr {max($ry0, [$core yMin])}]
    set rx1 [expr {min($rx1, [$core xMax])}]
    set ry1 [expr {min($ry1, [$core yMax])}]

    # Shrink each blockage onto whole sites and rows, since tapcell keeps every row that the halo only
    # grazes, and a tap under a blockage fails legalization
    set rx0 [expr {$rx0 < $x0 ? [mtp::snap_toward $rx0 [$core xMin] $site_pitch 1] : $rx0}]
    set rx1 [expr {$rx1 > $x1 ? [mtp::snap_toward $rx1 [$core xMin] $site_pitch 0] : $rx1}]
    set ry0 [expr {$ry0 < $y0 ? [mtp::snap_toward $ry0 [$core yMin] $row_pitch 1] : $ry0}]
    set ry1 [expr {$ry1 > $y1 ? [mtp::snap_toward $ry1 [$core yMin] $row_pitch 0] : $ry1}]
    set clear [expr {$rx1 > $rx0 && $ry1 > $ry0}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && $rx0 < [$other_box xMax] && $rx1 > [$other_box xMin]
        && $ry0 < [$other_box yMax] && $ry1 > [$other_box yMin]} {
        set clear 0
      }
    }
    if {$clear} {
      odb::dbBlockage_create [mtp::block] $rx0 $ry0 $rx1 $ry1
    }
  }
}
