# Scan chain stitching

# Driver of a net: an input port name, or an output pin of a cell
proc mtp::net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

proc mtp::signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc mtp::clock_root {iterm} {
  set start [$iterm getNet]
  if {$start ne "NULL" && [info exists ::mtp::clock_roots([$start getId])]} {
    return $::mtp::clock_roots([$start getId])
  }
  set root [mtp::trace_clock $iterm]
  if {$start ne "NULL"} {
    set ::mtp::clock_roots([$start getId]) $root
  }
  return $root
}

proc mtp::trace_clock {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [mtp::net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    set inputs [mtp::signal_inputs $inst]
    if {$gate_clock ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set iterm $gate_clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Start point in front of a pin, through buffers and inverters: a port, a register or macro, or nothing
proc mtp::data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none {}]
    }
    lassign [mtp::net_driver $net] kind driver
    if {$kind ne "pin"} {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return [list cell $inst]
    }
    set inputs [mtp::signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list none {}]
    }
    set iterm [lindex $inputs 0]
  }
  return [list none {}]
}

# A synchronizer's first stage takes its data straight from another clock or from an asynchronous input
proc mtp::is_first_stage {inst root} {
  lassign [mtp::data_source [$inst findITerm D]] kind object
  if {$kind eq "port"} {
    return [expr {[lsearch -exact [mtp::setting MTP_ASYNC_INPUTS] $object] >= 0}]
  }
  if {$kind ne "cell"} {
    return 0
  }
  set clock [$object findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$object findITerm clk]
  }
  return [expr {$clock ne "NULL" && [mtp::clock_root $clock] ni [list $root ""]}]
}

proc mtp::flavour_cell {function} {
  regexp {_(ASAP7_75t_\w+)$} [mtp::setting TAP_CELL_NAME] -> flavour
  return [[ord::get_db] findMaster ${function}_$flavour]
}

# Net in front of any buffers that placement or repair put on it
proc mtp::unbuffered {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [mtp::net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $net
    }
    set inst [$driver getInst]
    set inputs [mtp::signal_inputs $inst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Net on which every channel 1 clamp gate takes its enable
proc mtp::clamp_enable_net {} {
  set block [mtp::block]
  set prefix "[mtp::setting MTP_CLAMP_INSTANCE]/"
  set counts {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match "$prefix*" [$inst getName]] || ![string match AND2* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    foreach input [mtp::signal_inputs $inst] {
      dict incr counts [[mtp::unbuffered [$input getNet]] getName]
    }
  }
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$gates == 0 || $best_count != $gates} {
    utl::error FLW 931 "No net enables all $gates clamp gates under $prefix."
  }
  return [$block findNet $best]
}

# Order by location along a serpentine through horizontal bands, names breaking ties
proc mtp::serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(floor([mtp::to_um $y] / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [$inst getName] $row $along $inst]
  }
  set keyed [lsort -dictionary -index 0 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# Connect a chain's last flop to its scan output through a buffer or, for PD_CH1, a clamp gate
proc mtp::scan_output {chain switched last_net} {
  set block [mtp::block]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set name [expr {$switched ? "scan_out_clamp_$chain" : "scan_out_buffer_$chain"}]
  set old [$block findInst scan_out_clamp_$chain]
  if {$old ne "NULL" && !$switched} {
    odb::dbInst_destroy $old
  }
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    if {$switched} {
      set driver [odb::dbInst_create $block [mtp::flavour_cell AND2x2] $name]
      [$driver findITerm B] connect [mtp::clamp_enable_net]
    } else {
      set driver [odb::dbInst_create $block [mtp::flavour_cell BUFx2] $name]
    }
    [$driver findITerm Y] connect $port_net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $last_net

  # Buffer a clamp's output at the port, since the port budget expects a buffer at every port
  if {$switched} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [mtp::flavour_cell BUFx2] "scan_out_buffer_$chain"]
      set clamp_net [odb::dbNet_create $block "scan_out_clamped_$chain"]
      [$driver findITerm Y] disconnect
      [$driver findITerm Y] connect $clamp_net
      [$buffer findITerm A] connect $clamp_net
      [$buffer findITerm Y] connect $port_net
    }
  }

  # Start it beside the last flop, or for PD_CH1 beside the nearest clamp gate outside the region
  set anchor [[[lindex [mtp::net_driver $last_net] 1] getInst] getLocation]
  if {$switched} {
    set best ""
    lassign $anchor ax ay
    set prefix "[mtp::setting MTP_CLAMP_INSTANCE]/"
    foreach inst [$block getInsts] {
      if {[string match "$prefix*" [$inst getName]] && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set anchor [list $x $y]
        }
      }
    }
  }
  $driver setLocation {*}$anchor
  $driver setPlacementStatus PLACED
  if {$switched} {
    $buffer setLocation {*}$anchor
    $buffer setPlacementStatus PLACED
  }
  return $name
}

# Buffer a scan input at its port, and return the net that the chain starts from
proc mtp::scan_input {chain} {
  set block [mtp::block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set name "scan_in_buffer_$chain"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [mtp::flavour_cell BUFx2] $name]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [[$buffer findITerm Y] getNet]
}

# Stitch chains by clock and domain, in location order, and write their order
proc mtp::scan_stitch {} {
  set block [mtp::block]
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
  if {$chains == 0} {
    utl::error FLW 932 "The design declares no scan_in ports."
  }

  # Group scan flops by clock root and supply
  array unset ::mtp::clock_roots
  set groups {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    [$inst findITerm SI] disconnect
    set root [mtp::clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 933 "No clock port found behind [$inst getName]."
    }
    set supply [expr {[mtp::is_switched_name [$inst getName]] ? $mtp::switched_net : $mtp::always_on_net}]
    dict lappend groups "$root $supply" $inst
    if {[mtp::is_first_stage $inst $root]} {
      dict set first_stages [$inst getName] 1
    }
  }

  # Give each group a chain, then the rest to the groups with the longest chains
  set keys [lsort [dict keys $groups]]
  if {[llength $keys] > $chains} {
    utl::error FLW 934 "[llength $keys] clock and supply groups need more than $chains chains."
  }
  set shares {}
  foreach key $keys {
    dict set shares $key 1
  }
  for {set left [expr {$chains - [llength $keys]}]} {$left > 0} {incr left -1} {
    set longest ""
    foreach key $keys {
      set length [expr {double([llength [dict get $groups $key]]) / [dict get $shares $key]}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $key
        set longest_length $length
      }
    }
    dict incr shares $longest
  }

  # Cut each group's serpentine into its chains and connect them
  set band [mtp::setting MTP_SCAN_BAND]
  set path [file join [mtp::setting RESULTS_DIR] scan_chains.txt]
  set out [open $path w]
  puts $out "# Scan chains in shift order, from scan_in to scan_out. Every SDFH stage inverts (SI to QN)."
  set chain 0
  foreach key $keys {
    lassign $key root supply
    set order [mtp::serpentine [dict get $groups $key] $band]
    set share [dict get $shares $key]
    set total [llength $order]
    for {set part 0} {$part < $share} {incr part} {
      set first [expr {$part * $total / $share}]
      set last [expr {($part + 1) * $total / $share - 1}]
      set members [lrange $order $first $last]

      # Keep a synchronizer's first stage off the chain's end
      set end [expr {[llength $members] - 1}]
      if {[dict exists $first_stages [[lindex $members $end] getName]]} {
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
          if {![dict exists $first_stages [[lindex $members $index] getName]]} {
            set swap [lindex $members $index]
            lset members $index [lindex $members $end]
            lset members $end $swap
            break
          }
        }
      }

      set previous [mtp::scan_input $chain]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
          [$inst findITerm QN] connect $previous
        }
      }
      set driver [mtp::scan_output $chain [expr {$supply eq $mtp::switched_net}] $previous]
      puts $out "chain $chain clock $root supply $supply length [llength $members] in scan_in\[$chain\] out scan_out\[$chain\] through $driver"
      set position 0
      foreach inst $members {
        puts $out "$chain $position [$inst getName]"
        incr position
      }
      incr chain
    }
  }
  close $out
  utl::info FLW 935 "Stitched $chain chains over [llength $keys] clock and supply groups, with [dict size $first_stages] synchronizer first stages kept off their ends; order in $path."
}
