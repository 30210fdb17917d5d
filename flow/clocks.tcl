# Clock tree helpers

# Model clock wires on the layer that the tree uses
proc mtp::clock_wire_model {} {
  set layer [mtp::setting MTP_CLOCK_WIRE_LAYER]
  set_wire_rc -clock -layer $layer
  utl::info FLW 940 "Clock wires modelled on $layer."
}

# Whether an instance pin is one of the macros' clock pins
proc mtp::is_macro_clock {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock]
    && [[$iterm getMTerm] getName] in [mtp::setting MTP_MACRO_CLOCK_PINS]}]
}

# Detach the macros' clock pins and record each one's net in the database
proc mtp::detach_macro_clocks {} {
  set block [mtp::block]
  set record {}
  foreach macro [mtp::macros] {
    foreach iterm [$macro getITerms] {
      if {![mtp::is_macro_clock $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend record [list [$macro getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  set property [odb::dbStringProperty_find $block mtp_macro_clocks]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block mtp_macro_clocks $record
  utl::info FLW 941 "Detached [llength $record] macro clock pins from the tree."
  return [llength $record]
}

# Nets of a tree below a root net, through the tree's buffers and inverters, with the flops they clock
proc mtp::tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro clock pin on the nearest leaf net of its own tree, by its driver's place
proc mtp::attach_macro_clocks {} {
  set block [mtp::block]
  set property [odb::dbStringProperty_find $block mtp_macro_clocks]
  if {$property eq "NULL"} {
    utl::error FLW 942 "No macro clock pins were recorded before the tree."
  }
  set attached 0
  foreach entry [$property getValue] {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$inst eq "NULL" || $root eq "NULL"} {
      utl::error FLW 943 "Macro clock $inst_name/$pin_name or its net $net_name is gone."
    }
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set box [$inst getBBox]
      set px [$box xMin]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best ""
    set best_distance 0
    foreach leaf [mtp::tree_leaves $root] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        set dx 0
        set dy 0
      } else {
        lassign [[$driver getInst] getLocation] dx dy
      }
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 944 "No leaf of $net_name clocks a register near $inst_name."
    }
    $iterm connect $best
    incr attached
    utl::info FLW 945 [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] [mtp::to_um $best_distance]]
  }
  utl::info FLW 946 "Hung $attached macro clock pins on the register tree."
  return $attached
}

# Write the tree's insertion delay and skew at both corners
proc mtp::report_tree {file} {
  set handle [open $file w]
  foreach name [sta::scenes] {
    puts $handle "== corner $name"
    sta::redirect_string_begin
    report_clock_skew -scenes $name -digits 1
    puts $handle [sta::redirect_string_end]
    foreach clock {clk hclk} {
      sta::redirect_string_begin
      set failed [catch {report_clock_latency -clocks $clock -scenes $name -digits 1} message]
      puts $handle [sta::redirect_string_end]
      if {$failed} {
        utl::error FLW 947 "Clock latency report failed: $message"
      }
    }
  }
  close $handle
}

# Put the tree below each always-on clock gate whose registers are all in PD_CH1 into the region
# The tree builder places these buffers among their sinks, but the domain step took any that it could
# not tie to the domain by its neighbours for always-on cells and moved them to the region's edges.
# In run cts_strip that left 418 of 557 channel 1 tree buffers on the edges, with wires across the
# region and the channel 1 registers clocked up to 300 ps after the rest.
proc mtp::join_gated_trees {} {
  set block [mtp::block]
  set region [mtp::region]
  set group [$block findGroup $mtp::region_name]
  lassign [mtp::region_box] x0 y0 x1 y1
  set margin [mtp::to_dbu 1.0]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getRegion] eq $region} {
      continue
    }
    set buffers {}
    set sinks_outside 0
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set output [$inst getFirstOutput]
          if {$output ne "NULL"} {
            lappend queue [$output getNet]
          }
        } elseif {[$inst getRegion] ne $region && ![[$inst getMaster] isBlock]} {
          incr sinks_outside
        }
      }
    }
    utl::info FLW 946 "[$gate getName]: [llength $buffers] tree buffers, $sinks_outside sinks outside $mtp::region_name."
    if {$sinks_outside > 0 || [llength $buffers] == 0} {
      continue
    }
    set moved 0
    foreach inst $buffers {
      if {[$inst getRegion] ne $region} {
        $region addInst $inst
        $group addInst $inst
      }
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set inside_x [expr {min(max($x, $x0 + $margin), $x1 - $margin - $width)}]
      if {$inside_x != $x} {
        $inst setLocation $inside_x $y
        incr moved
      }
    }
    utl::info FLW 947 "Put the [llength $buffers] buffers of the tree below [$gate getName] into $mtp::region_name, $moved of them moved inside."
  }
}

# Join the gated trees to the region as soon as the tree builder has made them
proc mtp::wrap_clock_tree_synthesis {} {
  if {[info commands ::mtp::stock_clock_tree_synthesis] ne ""} {
    return
  }
  rename ::clock_tree_synthesis ::mtp::stock_clock_tree_synthesis
  proc ::clock_tree_synthesis {args} {
    ::mtp::stock_clock_tree_synthesis {*}$args
    ::mtp::join_gated_trees
  }
}
