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
    set buffer [mtp::macro_clock_buffer $best $iterm]
    incr attached
    utl::info FLW 945 [format "%s/%s on %s beside it, fed from %s, %.1f um from that leaf's driver" \
      $inst_name $pin_name [$buffer getName] [[[$buffer findITerm A] getNet] getName] [mtp::to_um $best_distance]]
  }
  utl::info FLW 946 "Hung $attached macro clock pins on the register tree."
  return $attached
}

# Drive a macro clock pin from a buffer of its own beside the pin, on the input net of the nearest leaf
# A macro clock pin loads 25 fF (fakeregfile_64x64 and fakeram7_64x256 Liberty), as much as some forty
# register clock pins. Hung on a leaf net, the two pins of a byte-enable register file gave that leaf's
# registers 93 to 103 ps of clock slew at TT (at most 60) on the routed database of run signoff_packed,
# 22 um from the leaf's driver, and 68 ps 4.7 um from it in channel 0. The new buffer stands at the leaf
# buffer's level of the tree, so the macro keeps about the leaf's arrival. It joins the leaf buffer's
# domain, and stands just outside the macro's halo beside the pin.
proc mtp::macro_clock_buffer {leaf iterm} {
  set block [mtp::block]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set macro [$iterm getInst]
  set name "mtp_macro_clock_[string map {/ _} [$macro getName]]_[[$iterm getMTerm] getName]"
  set master [[ord::get_db] findMaster [mtp::setting MTP_MACRO_CLOCK_BUFFER]]
  if {$master eq "NULL" || $feed eq "NULL"} {
    utl::error FLW 1018 "No buffer [mtp::setting MTP_MACRO_CLOCK_BUFFER] or no input net on [$leaf_buffer getName]."
  }
  set buffer [odb::dbInst_create $block $master $name]
  # Verilog keeps instances and wires in one name space: the net takes a suffix
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set region [mtp::region]
  if {[$leaf_buffer getRegion] eq $region} {
    $region addInst $buffer
    [$block findGroup $mtp::region_name] addInst $buffer
  }

  # Beside the pin, outside the macro and its halo, on the side of the macro that the pin faces
  lassign [$iterm getAvgXY] found px py
  set box [$macro getBBox]
  if {!$found} {
    set px [$box xMin]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [mtp::setting MTP_MACRO_HALO] halo_x halo_y
  set gap [expr {[mtp::to_dbu $halo_x] + [mtp::to_dbu 1.0]}]
  set width [$master getWidth]
  if {$px - [$box xMin] <= [$box xMax] - $px} {
    set x [expr {[$box xMin] - $gap - $width}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$py - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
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

# Tree buffers that a clock net drives, and its other loads: registers, gates and the tree's dummy loads
proc mtp::clock_loads {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend buffers $inst
    } else {
      lappend sinks $inst
    }
  }
  return [list $buffers $sinks]
}

# Mean slow-corner arrival at the registers on clk, in ps, over all of them and over the strip's
proc mtp::strip_arrival {strip_x0} {
  set sum 0.0
  set count 0
  set strip_sum 0.0
  set strip_count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [expr {[dict get $corners slow] * 1e12}]
    set sum [expr {$sum + $time}]
    incr count
    if {[lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0] >= $strip_x0} {
      set strip_sum [expr {$strip_sum + $time}]
      incr strip_count
    }
  }
  if {$count == 0 || $strip_count == 0} {
    utl::error FLW 1013 "No propagated clock arrival at the registers on clk ($count) or in the strip ($strip_count)."
  }
  return [list [expr {$sum / $count}] [expr {$strip_sum / $strip_count}] $strip_count]
}

# Give the east strip a clock branch of its own, built of buffers inside the strip
# The strip lies beyond the region, whose rows take no always-on buffer, so the tree builder drove its
# leaf buffers across the region from last-level buffers in the west: the wire from one of them to ten
# leaves spread along the strip took 120 ps, and the strip's registers were clocked 58 ps after the
# mean on average (up to 106 ps) on the tree's database of run signoff_packed. Here one buffer in the
# strip takes the clock across the region and drives a buffer for each band of the strip's height,
# and these drive the leaf buffers. The branch starts from the net on the old path whose choice brings
# the strip's mean arrival closest to the mean of all registers.
proc mtp::feed_strip_clock {} {
  set block [mtp::block]
  set strip_x0 [expr {[lindex [mtp::region_box] 2] + [mtp::to_dbu [mtp::setting MTP_WELL_GAP]]}]
  set strip_x1 [[$block getCoreArea] xMax]
  set master [[ord::get_db] findMaster [mtp::setting MTP_STRIP_CLOCK_BUFFER]]
  set band_pitch [mtp::to_dbu [mtp::setting MTP_STRIP_CLOCK_BAND]]

  # Find the register tree's leaf buffers in the strip and each buffer's input net
  set parent [dict create]
  set leaves {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [mtp::clock_loads $net] buffers sinks
    foreach buffer $buffers {
      set output [$buffer getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      dict set parent [$buffer getName] $net
      lappend queue [$output getNet]
    }
    set driver [$net getFirstOutput]
    if {[llength $sinks] == 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set all_in_strip 1
    foreach sink $sinks {
      if {[lindex [$sink getLocation] 0] < $strip_x0} {
        set all_in_strip 0
      }
    }
    if {$all_in_strip && [lindex [$inst getLocation] 0] >= $strip_x0 && [llength $buffers] == 0} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 1014 "No leaf buffer of the register tree lies in the east strip."
  }

  # Record the old path to the first leaf, root first, as the candidate starts
  set path {}
  set name [[lindex $leaves 0] getName]
  while {[dict exists $parent $name]} {
    set net [dict get $parent $name]
    set path [linsert $path 0 [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
  }

  # Sort the leaves into bands of the strip's height
  set bands [dict create]
  foreach leaf $leaves {
    set band [expr {[lindex [$leaf getLocation] 1] / $band_pitch}]
    dict lappend bands $band $leaf
  }
  set x [expr {($strip_x0 + $strip_x1) / 2}]
  set x [expr {min($x, $strip_x1 - [$master getWidth])}]

  # Make the strip's root buffer and its net
  set root [odb::dbInst_create $block $master mtp_strip_clock_root]
  set root_net [odb::dbNet_create $block mtp_strip_clock_root_net]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net

  # Make one buffer for each band, at the band's mean leaf height, on the root's net
  set band_ys {}
  set old_nets [dict create]
  dict for {band members} $bands {
    set y_sum 0
    foreach leaf $members {
      incr y_sum [lindex [$leaf getLocation] 1]
    }
    set y [expr {$y_sum / [llength $members]}]
    lappend band_ys $y
    set buffer [odb::dbInst_create $block $master mtp_strip_clock_band_$band]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set band_net [odb::dbNet_create $block mtp_strip_clock_band_${band}_net]
    $band_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $band_net
    foreach leaf $members {
      set input [$leaf findITerm A]
      dict set old_nets [[$input getNet] getName] [$input getNet]
      $input disconnect
      $input connect $band_net
    }
  }
  set band_ys [lsort -integer $band_ys]
  $root setLocation $x [lindex $band_ys [expr {[llength $band_ys] / 2}]]
  $root setPlacementStatus PLACED

  # Remove the buffers that drove only the strip before
  set removed 0
  set nets [dict values $old_nets]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lassign [mtp::clock_loads $net] buffers sinks
    if {[llength $buffers] + [llength $sinks] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set upper [$input getNet]
    $input disconnect
    $driver disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upper ne "NULL"} {
      lappend nets $upper
    }
  }

  # Start the branch from the deepest net of the old path that is left, and move up while the strip
  # stays late, keeping the start closest to the mean
  set root_input [$root findITerm A]
  set best ""
  set best_gap 0.0
  foreach name [lreverse $path] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [lindex [mtp::clock_loads $net] 0]] == 0} {
      continue
    }
    $root_input connect $net
    estimate_parasitics -placement
    lassign [mtp::strip_arrival $strip_x0] mean strip_mean strip_count
    set gap [expr {$strip_mean - $mean}]
    utl::info FLW 1015 [format "Strip branch from %s: %d strip registers at %.1f ps against %.1f ps over all (%+.1f)" \
      $name $strip_count $strip_mean $mean $gap]
    $root_input disconnect
    if {$best eq "" || abs($gap) < abs($best_gap)} {
      set best $net
      set best_gap $gap
    }
    if {$gap < 0} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 1016 "No net of the old path to the strip is left to start its branch from."
  }
  $root_input connect $best
  estimate_parasitics -placement
  utl::info FLW 1017 [format "Strip branch: %d leaf buffers in %d bands, from %s (%+.1f ps from the mean); %d old buffers removed" \
    [llength $leaves] [dict size $bands] [$best getName] $best_gap $removed]
  return [llength $leaves]
}

# Clock pins of the registers that a core-clock port reaches through logic alone, as sign-off finds them
# Sign-off counts a register whose data pin a timed path from an input port reaches, and every
# startpoint in the fan-in of an output with an output delay, in the functional mode, where test_mode
# and scan_en are held low. The flow leaves both free, so they are held low here for the search.
proc mtp::port_register_pins {} {
  set test_pins [get_ports {test_mode scan_en}]
  set_case_analysis 0 $test_pins
  set inputs {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_direction $pin] eq "input" && ![sta::is_clock_src $pin]} {
      lappend inputs $pin
    }
  }
  set found [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set found [[$end target_clk_path] pin] 1
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set found $pin 1
  }
  unset_case_analysis $test_pins
  return [dict keys $found]
}

# Clock arrival at each register on clk, less the mean over all of them, in ps, for each corner
proc mtp::clock_deviations {} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set deviations [dict create]
  foreach scene [sta::scenes] {
    set sum 0.0
    dict for {pin corners} $arrivals {
      set sum [expr {$sum + [dict get $corners $scene]}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    dict for {pin corners} $arrivals {
      dict set deviations [get_full_name $pin] $scene [expr {([dict get $corners $scene] - $mean) * 1e12}]
    }
  }
  return $deviations
}

# Port registers whose clock lies more than the window from the mean at any corner, by leaf net
proc mtp::port_leaves_out {port_pins early_window late_window} {
  set deviations [mtp::clock_deviations]
  set leaves [dict create]
  set worst 0.0
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if {![dict exists $deviations $name]} {
      continue
    }
    dict for {scene deviation} [dict get $deviations $name] {
      if {abs($deviation) > abs($worst)} {
        set worst $deviation
      }
      if {$deviation >= -$early_window && $deviation <= $late_window} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set side [expr {$deviation > 0 ? "late" : "early"}]
      if {![dict exists $leaves $net] || abs($deviation) > abs([lindex [dict get $leaves $net] 1])} {
        dict set leaves $net [list $side $deviation $scene $name]
      }
    }
  }
  return [list $worst $leaves]
}

# Bring the core clock at the port registers to within the window of the mean at both corners
# Sign-off holds every port register within 5% of the period of the mean arrival over all registers
# (55.55 ps). The tree builder balances the whole tree, so the port registers near the root (channel 0's
# read-return port) came out 54 ps early at SS, and a few deep in channel 1's gated tree 58 ps late, on
# the routed database of run eco_slew40. A leaf whose port registers are early gets a buffer in front
# of its leaf buffer; one whose port registers are late has its leaf buffer fed from one level up.
proc mtp::balance_port_leaves {early_window late_window rounds update} {
  set block [mtp::block]
  set delay_master [[ord::get_db] findMaster [mtp::setting MTP_PORT_CLOCK_BUFFER]]
  set region [mtp::region]
  set group [$block findGroup $mtp::region_name]
  set port_pins [mtp::port_register_pins]
  set changed {}
  set done [dict create]
  set delayed [dict create]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [mtp::port_leaves_out $port_pins $early_window $late_window] worst leaves
    utl::info FLW 1030 [format "Port registers, round %d: %d leaf nets outside %+.1f to %+.1f ps of the mean, worst %+.1f ps" \
      $round [dict size $leaves] -$early_window $late_window $worst]
    set count 0
    dict for {net found} $leaves {
      lassign $found side deviation scene pin_name
      set leaf_name [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $done $leaf_name]} {
        continue
      }
      set leaf_buffer [$driver getInst]
      set input [$leaf_buffer findITerm A]
      if {![regexp {^BUF} [[$leaf_buffer getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        utl::warn FLW 1031 "$leaf_name ($pin_name $side by [format %+.1f $deviation] ps at $scene) has no leaf buffer to move."
        dict set done $leaf_name 1
        continue
      }
      set feed [$input getNet]
      if {$side eq "late" && [dict exists $delayed $leaf_name]} {
        utl::warn FLW 1036 "$leaf_name ($pin_name) is late by [format %+.1f $deviation] ps at $scene after its delay buffer."
        dict set done $leaf_name 1
        continue
      }
      if {$side eq "early"} {
        set name "mtp_port_clock_delay_[incr ::mtp::port_clock_count]"
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
          set name "mtp_port_clock_delay_[incr ::mtp::port_clock_count]"
        }
        set buffer [odb::dbInst_create $block $delay_master $name]
        set delay_net [odb::dbNet_create $block ${name}_net]
        $delay_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $delay_net
        $input disconnect
        $input connect $delay_net
        lassign [$leaf_buffer getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[$leaf_buffer getRegion] eq $region} {
          $region addInst $buffer
          $group addInst $buffer
        }
        lappend changed $feed $delay_net
        incr added
        dict set delayed $leaf_name 1
        utl::info FLW 1032 [format "%s: %s %+.1f ps at %s, delayed by %s" $leaf_name $pin_name $deviation $scene $name]
      } else {
        set feeder [$feed getFirstOutput]
        set upper "NULL"
        if {$feeder ne "NULL" && [regexp {^BUF} [[[$feeder getInst] getMaster] getName]]} {
          set upper [[[$feeder getInst] findITerm A] getNet]
        }
        if {$upper eq "NULL"} {
          utl::warn FLW 1033 "$leaf_name ($pin_name late by [format %+.1f $deviation] ps at $scene) has no buffer above it to skip."
          dict set done $leaf_name 1
          continue
        }
        $input disconnect
        $input connect $upper
        lappend changed $upper

        # Remove the skipped buffer if it drives nothing now
        if {[llength [lindex [mtp::clock_loads $feed] 0]] + [llength [lindex [mtp::clock_loads $feed] 1]] == 0} {
          set skipped [$feeder getInst]
          [$skipped findITerm A] disconnect
          $feeder disconnect
          odb::dbInst_destroy $skipped
          odb::dbNet_destroy $feed
        } else {
          lappend changed $feed
        }
        dict set done $leaf_name 1
        utl::info FLW 1034 [format "%s: %s %+.1f ps at %s, fed from %s" $leaf_name $pin_name $deviation $scene [$upper getName]]
      }
      incr count
    }
    if {$count == 0} {
      break
    }
    lappend ::mtp::port_clock_nets {*}$changed
    {*}$update $changed
  }
  lassign [mtp::port_leaves_out $port_pins $early_window $late_window] worst leaves
  utl::info FLW 1035 [format "Port registers: %d leaf nets outside %+.1f to %+.1f ps of the mean, worst %+.1f ps, %d new delay buffers" \
    [dict size $leaves] -$early_window $late_window $worst $added]
  return [dict size $leaves]
}

# Net at the root of a clock net's branch: the clock port's net or the output net of a clock gate
proc mtp::clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Move each register that lies far from its leaf buffer to the nearest leaf of the same branch
# On the routed database of run wire_port_trial one register of the always-on strip hung on a leaf
# buffer 110 um west of it, across the region, beside the tree's dummy load, and its clock slew read
# 107.8 ps at TT (at most 60). A leaf buffer left with no register loses its dummy loads and is
# removed.
proc mtp::reattach_far_registers {max_distance} {
  set block [mtp::block]
  set limit [mtp::to_dbu $max_distance]
  set leaves {}
  set roots [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
      dict set roots $net [[mtp::clock_root $net] getName]
    }
  }
  set moved 0
  set emptied {}
  foreach net $leaves {
    set leaf_buffer [[$net getFirstOutput] getInst]
    lassign [$leaf_buffer getLocation] bx by
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $bx) + abs($y - $by) <= $limit} {
        continue
      }
      set best "NULL"
      set best_distance 0
      foreach other $leaves {
        if {$other eq $net || [dict get $roots $other] ne [dict get $roots $net]} {
          continue
        }
        set other_buffer [[$other getFirstOutput] getInst]
        if {[$other_buffer getRegion] ne [$leaf_buffer getRegion]} {
          continue
        }
        lassign [$other_buffer getLocation] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq "NULL" || $best_distance > $limit} {
        utl::warn FLW 1044 [format "%s lies %.1f um from its leaf buffer, with no leaf of its branch within %.1f um." \
          [$inst getName] [mtp::to_um [expr {abs($x - $bx) + abs($y - $by)}]] $max_distance]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend ::mtp::port_clock_nets $net $best
      utl::info FLW 1045 [format "%s: from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
        [mtp::to_um [expr {abs($x - $bx) + abs($y - $by)}]] [$best getName] [mtp::to_um $best_distance]]
      incr moved
    }
  }

  # Remove leaf buffers that drive no register now, with their dummy loads
  set removed 0
  foreach net $leaves {
    set registers 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]] || [$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
        incr registers
      } else {
        lappend dummies [$iterm getInst]
      }
    }
    if {$registers > 0} {
      continue
    }
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    set leaf_buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $net
    incr removed
  }
  utl::info FLW 1046 "Registers moved to a nearer leaf: $moved; leaf buffers left without a register and removed: $removed."
  return $moved
}
