# Ground joins, bumps and grid checks

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set block [mtp::block]
set tech [[ord::get_db] getTech]

# Boxes of a supply net's straps on one layer
proc mtp::strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Carry VDD and VSS across the region on the M8 tracks that it leaves free
# pdngen ends each domain's straps at the region boundary, which would leave the always-on strip east
# of the region without a supply and the region's ground apart. Each free track is drawn on to the
# core's east edge and dropped by vias onto the M7 straps of its net that it crosses. A gap is filled
# only where no strap of another net lies in it.
set tech [[ord::get_db] getTech]
set join_layer [$tech findLayer [mtp::setting MTP_JOIN_LAYER]]
set below [$tech findRoutingLayer [expr {[$join_layer getRoutingLevel] - 1}]]
set join_via ""
foreach via [$block getVias] {
  if {[$via getBottomLayer] eq $below && [$via getTopLayer] eq $join_layer} {
    set join_via $via
    break
  }
}
if {$join_via eq ""} {
  utl::error FLW 976 "No via from [$below getName] to [$join_layer getName] in the grid to reuse."
}
set shapes {}
set straps_below {}
foreach net_name [list $mtp::always_on_net $mtp::switched_net $mtp::ground_net] {
  dict set shapes $net_name [mtp::strap_boxes [$block findNet $net_name] [$join_layer getName]]
  dict set straps_below $net_name [mtp::strap_boxes [$block findNet $net_name] [$below getName]]
}
set core_x1 [[$block getCoreArea] xMax]
set clearance [mtp::to_dbu 1.0]

proc mtp::free_span {shapes net_name x0 y0 x1 y1 clearance} {
  dict for {other boxes} $shapes {
    if {$other eq $net_name} {
      continue
    }
    foreach box $boxes {
      lassign $box ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 + $clearance && $oy1 > $y0 - $clearance} {
        return 0
      }
    }
  }
  return 1
}

foreach net_name [list $mtp::always_on_net $mtp::ground_net] {
  set net [$block findNet $net_name]
  set bridge [odb::dbSWire_create $net ROUTED]
  set joins 0
  set vias 0
  set tracks {}
  foreach box [dict get $shapes $net_name] {
    lassign $box x0 y0 x1 y1
    dict lappend tracks "$y0 $y1" [list $x0 $x1]
  }
  dict for {track spans} $tracks {
    lassign $track y0 y1
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list $core_x1 $core_x1]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set left [lindex $spans [expr {$index - 1}] 1]
      set right [lindex $spans $index 0]
      if {$right <= $left || ![mtp::free_span $shapes $net_name $left $y0 $right $y1 $clearance]} {
        continue
      }
      odb::dbSBox_create $bridge $join_layer $left $y0 $right $y1 STRIPE
      incr joins
      foreach strap [dict get $straps_below $net_name] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $left && $sx1 <= $right && $sy0 < $y0 && $sy1 > $y1} {
          odb::dbSBox_create $bridge $join_via [expr {($sx0 + $sx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
  utl::info FLW 970 "Joined $net_name across $joins gaps on [$join_layer getName], with $vias vias to [$below getName]."
  if {$joins == 0} {
    utl::error FLW 975 "$net_name has no strap across the region."
  }
}

# Add M5 straps over the byte-enable regfiles every 1.08 um
# A regfile is only 8.4 um wide, so one core strap of each net crossed its M4 supply pins, and the pins
# alone dropped 9 mV. pdngen leaves a macro grid with stripes empty in the region, so the straps are
# drawn here, with the via masters that pdngen used for the core strap over the same pins. The signal
# pin edge stays clear for pin access.
set m5 [$tech findLayer M5]
set regfile_pitch [mtp::to_dbu 1.08]
set clearance_m5 [mtp::to_dbu 0.2]
set pin_clearance [mtp::to_dbu 1.0]
foreach macro [mtp::macros] {
  if {![string match fakeregfile* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set pin_x 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  set supplies [list $mtp::ground_net [expr {[mtp::is_switched_name [$macro getName]] ? $mtp::switched_net : $mtp::always_on_net}]]
  set others {}
  foreach net_name [list $mtp::always_on_net $mtp::switched_net $mtp::ground_net] {
    foreach strap [mtp::strap_boxes [$block findNet $net_name] M5] {
      lappend others [concat $net_name $strap]
    }
  }
  set phase 0
  foreach net_name $supplies {
    set net [$block findNet $net_name]
    set pin_vias {}
    set strap_vias {}
    set wire ""
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} {
          continue
        }
        set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$centre_x < [$box xMin] || $centre_x > [$box xMax] || $centre_y < [$box yMin] || $centre_y > [$box yMax]} {
          continue
        }
        set via [$shape getBlockVia]
        if {[[$via getBottomLayer] getName] eq "M4"} {
          dict set pin_vias $centre_y $via
          set wire $swire
        } elseif {[[$via getBottomLayer] getName] eq "M5"} {
          dict set strap_vias $centre_y $via
        }
      }
    }
    if {$wire eq "" || [dict size $strap_vias] == 0} {
      utl::error FLW 978 "No $net_name vias over [$macro getName] to copy."
    }
    set straps 0
    for {set x [expr {[$box xMin] + [mtp::to_dbu 0.3] + $phase}]} {$x < [$box xMax] - [mtp::to_dbu 0.3]} {incr x $regfile_pitch} {
      set x0 [expr {$x - 60}]
      set x1 [expr {$x + 60}]
      if {abs($x - $pin_x) < $pin_clearance} {
        continue
      }
      set blocked 0
      foreach other $others {
        lassign $other other_net ox0 oy0 ox1 oy1
        if {$ox0 < $x1 + $clearance_m5 && $ox1 > $x0 - $clearance_m5 && $oy0 < [$box yMax] && $oy1 > [$box yMin]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      odb::dbSBox_create $wire $m5 $x0 [$box yMin] $x1 [$box yMax] STRIPE
      dict for {y via} $pin_vias {
        odb::dbSBox_create $wire $via $x $y STRIPE
      }
      dict for {y via} $strap_vias {
        odb::dbSBox_create $wire $via $x $y STRIPE
      }
      lappend others [list $net_name $x0 [$box yMin] $x1 [$box yMax]]
      incr straps
    }
    utl::info FLW 979 "[$macro getName]: $straps M5 straps of $net_name, each with [dict size $pin_vias] pin vias and [dict size $strap_vias] vias to M6."
    set phase [expr {$regfile_pitch / 2}]
  }
}

# Via master that the grid uses most from a layer to the one above, on a net
proc mtp::grid_via {net bottom_name} {
  set counts {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] ne "NULL"
        && [[[$shape getBlockVia] getBottomLayer] getName] eq $bottom_name} {
        dict incr counts [$shape getBlockVia]
      }
    }
  }
  if {[dict size $counts] == 0} {
    utl::error FLW 980 "No $bottom_name via of [$net getName] in the grid to reuse."
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Add M6 and M7 straps of both nets over the byte-enable regfiles
# A regfile draws about 5 mW, and its M5 straps reached M8 through M6 straps 5.4 um apart and one M7
# strap of each net, which cost 5.6 mV on VSS and 7.9 mV on VDD_CH1. One more M6 strap of each net
# goes halfway between the grid's, and M7 straps go beside the grid's pair wherever its spacing
# allows, each joined to every strap of its net that it crosses.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m6_width [mtp::to_dbu 0.288]
set m7_width [mtp::to_dbu 0.544]
set m7_spacing [mtp::to_dbu 0.96]
set reach [mtp::to_dbu 2.0]
foreach macro [mtp::macros] {
  if {![string match fakeregfile* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set power_name [expr {[mtp::is_switched_name [$macro getName]] ? $mtp::switched_net : $mtp::always_on_net}]
  set supplies [list $mtp::ground_net $power_name]

  # Add M6 straps halfway between the grid's
  foreach net_name $supplies {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set via56 [mtp::grid_via $net M5]
    set centres {}
    foreach strap [mtp::strap_boxes $net M6] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 >= $y0 - $reach && $sy1 <= $y1 + $reach} {
        lappend centres [expr {($sy0 + $sy1) / 2}]
      }
    }
    set centres [lsort -integer -unique $centres]
    set added 0
    for {set index 1} {$index < [llength $centres]} {incr index} {
      set y [expr {([lindex $centres [expr {$index - 1}]] + [lindex $centres $index]) / 2}]
      if {$y - $m6_width / 2 < $y0 || $y + $m6_width / 2 > $y1} {
        continue
      }
      odb::dbSBox_create $wire $m6 $x0 [expr {$y - $m6_width / 2}] $x1 [expr {$y + $m6_width / 2}] STRIPE
      foreach strap [mtp::strap_boxes $net M5] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 < $y - $m6_width / 2 && $sy1 > $y + $m6_width / 2} {
          odb::dbSBox_create $wire $via56 [expr {($sx0 + $sx1) / 2}] $y STRIPE
        }
      }
      incr added
    }
    utl::info FLW 981 "[$macro getName]: $added M6 straps of $net_name."
  }

  # Add M7 straps beside the grid's pair, alternating the nets outward from it
  set straps {}
  foreach net_name $supplies {
    foreach strap [mtp::strap_boxes [$block findNet $net_name] M7] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 > $x0 - $m7_spacing && $sx0 < $x1 + $m7_spacing && $sy0 < $y1 && $sy1 > $y0} {
        lappend straps [list $sx0 $sx1 $net_name]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] == 0} {
    utl::error FLW 982 "No M7 strap crosses [$macro getName]."
  }
  set other [dict create $mtp::ground_net $power_name $power_name $mtp::ground_net]
  set new_straps {}
  lassign [lindex $straps 0] edge - neighbour
  while {$edge - $m7_spacing - $m7_width >= $x0} {
    set neighbour [dict get $other $neighbour]
    set edge [expr {$edge - $m7_spacing - $m7_width}]
    lappend new_straps [list $edge [expr {$edge + $m7_width}] $neighbour]
  }
  lassign [lindex $straps end] - edge neighbour
  while {$edge + $m7_spacing + $m7_width <= $x1} {
    set neighbour [dict get $other $neighbour]
    set edge [expr {$edge + $m7_spacing + $m7_width}]
    lappend new_straps [list [expr {$edge - $m7_width}] $edge $neighbour]
  }
  foreach strap $new_straps {
    lassign $strap sx0 sx1 net_name
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set x [expr {($sx0 + $sx1) / 2}]
    set sy0 [expr {$y0 - $reach}]
    set sy1 [expr {$y1 + $reach}]
    odb::dbSBox_create $wire $m7 $sx0 $sy0 $sx1 $sy1 STRIPE
    set vias 0
    foreach {layer_name via} [list M6 [mtp::grid_via $net M6] M8 [mtp::grid_via $net M7]] {
      foreach crossing [mtp::strap_boxes $net $layer_name] {
        lassign $crossing cx0 cy0 cx1 cy1
        if {$cx0 <= $sx0 && $cx1 >= $sx1 && $cy0 >= $sy0 && $cy1 <= $sy1} {
          odb::dbSBox_create $wire $via $x [expr {($cy0 + $cy1) / 2}] STRIPE
          incr vias
        }
      }
    }
    utl::info FLW 983 [format "%s: M7 strap of %s at %.3f um with %d vias." [$macro getName] $net_name [mtp::to_um $x] $vias]
  }
}

# Place bumps on a checkerboard of supply and ground, VDD_CH1 over the region
set die [$block getDieArea]
set pitch [mtp::setting MTP_BUMP_PITCH]
set pad [mtp::setting MTP_BUMP_SIZE]
set bump_layer [$tech findLayer [mtp::setting MTP_BUMP_LAYER]]
set region_box [mtp::region_box]
set die_width [mtp::to_um [$die dx]]
set die_height [mtp::to_um [$die dy]]
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
# Push the array east until its last column stands over the always-on strip, pad inside the die
# Centred, that column sat just over the region's edge, so it carried VDD_CH1 and the strip drew VDD
# only across the region on M8 (22 mV at its east edge).
set strip_x0 [expr {[mtp::to_um [lindex [mtp::region_box] 2]] + [mtp::setting MTP_WELL_GAP]}]
set strip_x1 [mtp::to_um [[$block getCoreArea] xMax]]
set last_x [expr {min(($strip_x0 + $strip_x1) / 2, $die_width - $pad / 2)}]
set first_x [expr {$last_x - ($columns - 1) * $pitch}]
if {$last_x <= $strip_x0 || $first_x < $pad / 2} {
  utl::error FLW 977 [format "No bump column fits over the always-on strip (%.2f to %.2f um)." $strip_x0 $strip_x1]
}
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set listing [open [file join [mtp::setting RESULTS_DIR] bumps.txt] w]
puts $listing "# net layer x_um y_um: bump centres"
set counts {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    lassign $region_box region_x0 region_y0 region_x1 region_y1
    set centre_x [mtp::to_dbu $x]
    set over_region [expr {$centre_x > $region_x0 && $centre_x < $region_x1}]
    if {($column + $row) % 2} {
      set net_name $mtp::ground_net
    } else {
      set net_name [expr {$over_region ? $mtp::switched_net : $mtp::always_on_net}]
    }
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    set pad_x0 [mtp::to_dbu [expr {$x - $pad / 2}]]
    set pad_y0 [mtp::to_dbu [expr {$y - $pad / 2}]]
    set pad_x1 [mtp::to_dbu [expr {$x + $pad / 2}]]
    set pad_y1 [mtp::to_dbu [expr {$y + $pad / 2}]]
    set pin ""
    foreach box [mtp::strap_boxes $net [$bump_layer getName]] {
      lassign $box x0 y0 x1 y1
      set cut_x0 [expr {max($x0, $pad_x0)}]
      set cut_y0 [expr {max($y0, $pad_y0)}]
      set cut_x1 [expr {min($x1, $pad_x1)}]
      set cut_y1 [expr {min($y1, $pad_y1)}]
      if {$cut_x1 <= $cut_x0 || $cut_y1 <= $cut_y0} {
        continue
      }
      if {$pin eq ""} {
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
      }
      odb::dbBox_create $pin $bump_layer $cut_x0 $cut_y0 $cut_x1 $cut_y1
    }
    if {$pin eq ""} {
      utl::error FLW 971 [format "No %s strap under the bump at %.1f %.1f um." $net_name $x $y]
    }
    puts $listing [format "%s %s %.3f %.3f" $net_name [$bump_layer getName] $x $y]
    dict incr counts $net_name
  }
}
close $listing
utl::info FLW 972 "Bumps: [join [lmap {name count} $counts {format "%d %s" $count $name}] {, }] on a $pitch um grid."

# Check rails, straps and connections of every supply net
if {[mtp::check_supplies] > 0} {
  utl::error FLW 973 "Supply pins are open or on the wrong rail."
}
foreach net_name [list $mtp::always_on_net $mtp::switched_net $mtp::ground_net] {
  check_power_grid -net $net_name -floorplanning -error_file [file join [mtp::setting REPORTS_DIR] grid_$net_name.rpt]
}

# Check that no supply shape below M8 enters the keep-out
lassign [mtp::keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set blocked [mtp::setting MTP_KEEPOUT_LAYERS]
set intrusions 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer ni $blocked} {
        continue
      }
      if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0} {
        incr intrusions
      }
    }
  }
}
if {$intrusions > 0} {
  utl::error FLW 974 "$intrusions supply shapes enter the keep-out."
}
