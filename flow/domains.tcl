# Power domain membership and supply connections

proc mtp::supply_net {name type} {
  set block [mtp::block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

# Connect every supply pin by rule, then move the region's cells onto VDD_CH1 by script
# add_global_connection -region leaves cells on the wrong rail, and later global_connect calls would
# undo a script's work, so the rules are removed again once applied.
proc mtp::connect_supplies {} {
  set block [mtp::block]
  set always_on [mtp::supply_net $mtp::always_on_net POWER]
  set switched [mtp::supply_net $mtp::switched_net POWER]
  set ground [mtp::supply_net $mtp::ground_net GROUND]

  clear_global_connect
  add_global_connection -net $mtp::always_on_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net $mtp::ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  clear_global_connect

  set box [mtp::region_box]
  set region [mtp::region]
  set moved 0
  foreach inst [$block getInsts] {
    set inside [expr {[$inst getRegion] eq $region
      || ([$inst isPlaced] && [mtp::inside_box $inst $box])}]
    if {!$inside} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne $switched} {
        $iterm disconnect
        $iterm connect $switched
        $iterm setSpecial
        incr moved
      }
    }
  }
  utl::info FLW 960 "Connected $moved supply pins in $mtp::region_name to $mtp::switched_net."
  return $moved
}

# Count cells on each rail, and those on the wrong one
proc mtp::check_supplies {} {
  set block [mtp::block]
  set box [mtp::region_box]
  set region [mtp::region]
  set switched [$block findNet $mtp::switched_net]
  set counts [dict create switched 0 always_on 0 wrong 0 open 0]
  foreach inst [$block getInsts] {
    set inside [expr {[$inst getRegion] eq $region || ([$inst isPlaced] && [mtp::inside_box $inst $box])}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "POWER"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        dict incr counts open
        utl::warn FLW 961 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      } elseif {($net eq $switched) != $inside} {
        dict incr counts wrong
        utl::warn FLW 962 "[$inst getName] is on [$net getName] but [expr {$inside ? "inside" : "outside"}] $mtp::region_name."
      } else {
        dict incr counts [expr {$inside ? "switched" : "always_on"}]
      }
    }
  }
  utl::info FLW 963 [format "Supply pins: %d on %s, %d on %s, %d on the wrong rail, %d open" \
    [dict get $counts switched] $mtp::switched_net [dict get $counts always_on] $mtp::always_on_net \
    [dict get $counts wrong] [dict get $counts open]]
  return [expr {[dict get $counts wrong] + [dict get $counts open]}]
}

# Cells that the resizer or tree builder added
# Only added cells are judged; every cell of the netlist keeps the domain of its instance path. An added
# cell joins PD_CH1 when every cell that drives it is in the domain, wherever it was put, because an
# always-on cell must not take a switched signal before the clamp. One inside the region joins too when
# every cell it drives is in the domain, and so does a buffer that the resizer named under u_ch1 on the
# domain's side of an input net, wherever it was put. Any other cell is always-on.
proc mtp::assign_domains {} {
  set block [mtp::block]
  set region [mtp::region]
  set group [$block findGroup $mtp::region_name]
  set box [mtp::region_box]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] eq $region || [[$inst getMaster] isBlock] || [$inst isFixed]
        || [$inst getSourceType] eq "NONE"} {
        continue
      }
      set drivers 0
      set drivers_inside 1
      set loads 0
      set loads_inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set drivers_inside 0
          set loads_inside 0
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set other_inside [expr {[[$other getInst] getRegion] eq $region}]
          if {[$iterm isInputSignal] && [$other isOutputSignal]} {
            incr drivers
            if {!$other_inside} {
              set drivers_inside 0
            }
          }
          if {[$iterm isOutputSignal] && [$other isInputSignal]} {
            incr loads
            if {!$other_inside} {
              set loads_inside 0
            }
          }
        }
      }
      set placed_inside [expr {[$inst isPlaced] && [mtp::inside_box $inst $box]}]
      set domain_buffer [expr {[mtp::is_switched_name [$inst getName]] && $loads > 0 && $loads_inside}]
      if {($drivers > 0 && $drivers_inside) || ($placed_inside && $loads > 0 && $loads_inside) || $domain_buffer} {
        $region addInst $inst
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  utl::info FLW 964 "Added $joined cells to $mtp::region_name."

  # Put each cell on the wrong side of the region edge, and each domain cell that the resizer put over
  # a macro or the keep-out, beside a connected cell on the right side, so that legalization moves it
  # only a little: the region's group cells may move no further than any other. Cells moved in one
  # pass serve as anchors in the next, and a cell with none goes just across the edge. Clock gates and
  # tree buffers always go just across the edge, since the tree builder put them at the centre of
  # their sinks and an anchor can lie far from it.
  set ::mtp::blocked [list [mtp::keepout_box]]
  lassign [mtp::setting MTP_MACRO_HALO] halo_x halo_y
  set halo_x [mtp::to_dbu $halo_x]
  set halo_y [mtp::to_dbu $halo_y]
  foreach macro [mtp::macros] {
    set macro_box [$macro getBBox]
    lappend ::mtp::blocked [list [expr {[$macro_box xMin] - $halo_x}] [expr {[$macro_box yMin] - $halo_y}] \
      [expr {[$macro_box xMax] + $halo_x}] [expr {[$macro_box yMax] + $halo_y}]]
  }
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set member [expr {[$inst getRegion] eq $region}]
    if {$member != [mtp::inside_box $inst $box] || ($member && [mtp::on_blocked $inst])} {
      lappend pending $inst
    }
  }
  set moved 0
  set progress 1
  while {$progress && [llength $pending] > 0} {
    set progress 0
    set left {}
    foreach inst $pending {
      set anchor [expr {[mtp::is_clock_cell $inst] ? "" : [mtp::side_anchor $inst $region $box]}]
      if {$anchor eq ""} {
        lappend left $inst
        continue
      }
      $inst setLocation {*}[$anchor getLocation]
      incr moved
      set progress 1
    }
    set pending $left
  }
  lassign $box x0 y0 x1 y1
  set margin [mtp::to_dbu 1.0]
  foreach inst $pending {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {[$inst getRegion] eq $region} {
      set x [expr {min(max($x, $x0 + $margin), $x1 - $margin - $width)}]
      $inst setLocation $x $y
      mtp::step_off_blocked $inst $box $margin
    } else {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - $margin - $width : $x1 + $margin}]
      $inst setLocation $x $y
    }
    incr moved
  }
  utl::info FLW 965 "Moved $moved cells to their own side of the $mtp::region_name edge, [llength $pending] of them without a connected cell there."

  # Bring every domain cell wholly inside the region by a site at least
  # The detailed placer's search for a group cell whose start lies outside the region finds nothing,
  # even when free sites lie a site away.
  set site [mtp::to_dbu $mtp::site_width]
  set clamped 0
  foreach inst [$region getRegionInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set inside_x [expr {min(max($x, $x0 + $site), $x1 - $site - [$master getWidth])}]
    set inside_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr clamped
    }
  }
  utl::info FLW 968 "Moved $clamped cells at the edge wholly inside $mtp::region_name."
  return $joined
}

# A placed cell connected to this one on the side of the region edge where this one belongs
proc mtp::side_anchor {inst region box} {
  set member [expr {[$inst getRegion] eq $region}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced] || [[$other_inst getMaster] isBlock]} {
        continue
      }
      set other_member [expr {[$other_inst getRegion] eq $region}]
      if {$other_member == $member && $other_member == [mtp::inside_box $other_inst $box]
        && ![mtp::on_blocked $other_inst]} {
        return $other_inst
      }
    }
  }
  return ""
}

# Whether a cell is a clock gate or drives a clock net
proc mtp::is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Whether a cell's centre lies over a macro with its halo, or over the keep-out
proc mtp::on_blocked {inst} {
  set bbox [$inst getBBox]
  return [mtp::point_blocked [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

proc mtp::point_blocked {x y} {
  foreach blocked $::mtp::blocked {
    lassign $blocked x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Move a cell from over a macro or the keep-out to the nearest point beside it inside the region box
proc mtp::step_off_blocked {inst box margin} {
  if {![mtp::on_blocked $inst]} {
    return
  }
  lassign $box rx0 ry0 rx1 ry1
  set bbox [$inst getBBox]
  set width [expr {[$bbox xMax] - [$bbox xMin]}]
  set height [expr {[$bbox yMax] - [$bbox yMin]}]
  lassign [$inst getLocation] x y
  set best ""
  foreach blocked $::mtp::blocked {
    lassign $blocked x0 y0 x1 y1
    if {$x + $width / 2 <= $x0 || $x + $width / 2 >= $x1 || $y + $height / 2 <= $y0 || $y + $height / 2 >= $y1} {
      continue
    }
    foreach point [list [list [expr {$x0 - $margin - $width}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $margin - $height}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $point px py
      if {$px < $rx0 || $px + $width > $rx1 || $py < $ry0 || $py + $height > $ry1
        || [mtp::point_blocked [expr {$px + $width / 2}] [expr {$py + $height / 2}]]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
  }
  if {$best ne ""} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
  }
}


# Run the domain assignment ahead of every detailed placement in this session
# The stock stages legalize right after the tree builder and the resizer, with no hook between, so the
# command itself is wrapped: new buffers join PD_CH1 or leave the region before each legalization.
# A cell that lands in the sliver between a channel 1 macro and the region's east edge, where only the
# row-end taps fit, has its nearest free site 36 um away, past the stock limit of 500 sites.
proc mtp::wrap_detailed_placement {} {
  if {[info commands ::mtp_stock_detailed_placement] ne ""} {
    return
  }
  rename ::detailed_placement ::mtp_stock_detailed_placement
  proc ::detailed_placement {args} {
    mtp::assign_domains
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement [mtp::setting MTP_PLACE_MAX_DISPLACEMENT]
    }
    ::mtp_stock_detailed_placement {*}$args
  }
  utl::info FLW 969 "Detailed placement assigns power domains first in this session."
}
