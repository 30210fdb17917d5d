# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final_routed.odb 6_final_routed.sdc
source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl
source $::env(MTP_FLOW)/reports.tcl

set block [mtp::block]
mtp::wrap_detailed_placement
set_propagated_clock [all_clocks]

# Rename each net that shares its name with an instance
# Verilog keeps instances and wires in one name space. Up to commit 2751563 the clock tree step named
# the strip branch's and the macro clock buffers' nets after their buffers; read back, the finished
# database's netlist of run signoff_tree stopped yosys in sign-off ("a signal with the same name was
# already created"), and the timer gave those nets no wire parasitics. The step now gives its nets a
# suffix, and this rename stays as a guard for any net named like an instance.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  set suffix 0
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    set new_name ${name}_net[incr suffix]
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 1019 "Renamed $renamed nets that shared an instance's name."

# Time the routed design with extracted parasitics, read for each corner
# extract_parasitics alone leaves the timer on its estimates, so the SPEF is written and read back.
proc mtp::extract {name} {
  extract_parasitics -ext_model_file [mtp::setting RCX_RULES]
  set spef [file join [mtp::setting RESULTS_DIR] $name.spef]
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

define_process_corner -ext_model_index 0 X
mtp::extract 7_eco_before
set before [list [mtp::scene_slack slow max] [mtp::scene_slack fast min]]
utl::info FLW 1001 "Before the ECO: setup WNS [lindex $before 0] ps at SS, hold WNS [lindex $before 1] ps at FF"

# Put a chain of buffers in front of the reset synchronizers' asynchronous pins
proc mtp::delay_reset_pins {} {
  set block [mtp::block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set stages [mtp::setting MTP_RESET_DELAY_STAGES]
  set groups [dict create]
  foreach name [mtp::setting MTP_RESET_SYNC_CELLS] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1005 "Reset synchronizer flop $name is not in the design."
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[lsearch -exact {SETN RESETN} [[$iterm getMTerm] getName]] < 0 || $net eq "NULL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} {
      utl::error FLW 1006 "Reset synchronizer flop $name has [llength $pins] connected asynchronous pins."
    }
    dict lappend groups [[[lindex $pins 0] getNet] getName] [lindex $pins 0]
  }
  dict for {net_name pins} $groups {
    set net [$block findNet $net_name]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    foreach iterm $pins {
      $iterm disconnect
    }
    set prefix "reset_delay_[$net getId]"
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${prefix}_net_$stage]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    utl::info FLW 1007 "Delayed $net_name by $stages buffers into [llength $pins] reset synchronizer pins."
  }
}

# Move the leaves of port registers that the routed tree put too far from the mean clock arrival
# Once only and without a new estimate: the moved nets are routed again below, and the threshold-
# voltage stage's extraction times them.
source $::env(MTP_FLOW)/clocks.tcl
source /opt/signoff/sdc.tcl
set ::mtp::port_clock_nets {}
proc mtp::keep_extraction {nets} {
}
mtp::balance_port_leaves {*}[mtp::setting MTP_ECO_PORT_SKEW_WINDOW] 1 mtp::keep_extraction

# Record every cell, so that the nets of new, moved and resized cells can be found afterwards
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, setup and hold
# Setup is repaired with a margin, since the repaired placement is routed again from scratch and the
# critical paths' wires change.
# The resizer estimates the nets that it changes from placement. With the global-route source it
# looked for global routes of changed nets in a database loaded after detailed routing, found only
# part of one net's route, and stopped (RSZ-0074). Unchanged nets keep their extracted parasitics.
remove_fillers

# The register handshake mend, in gates (flow/rtl_eco.patch); its new cells are legalized and routed
# below with the repair's
source $::env(MTP_FLOW)/eco_function.tcl

est::set_parasitics_src placement
set_dont_use [mtp::setting DONT_USE_CELLS]
mtp::delay_reset_pins
repair_design -slew_margin [mtp::setting MTP_ECO_SLEW_MARGIN] -verbose
repair_timing -setup_margin [mtp::setting MTP_ECO_SETUP_MARGIN] -hold_margin [mtp::setting HOLD_SLACK_MARGIN] -repair_tns 100 -verbose

# Split the loads of new repeaters
# The resizer estimates a net that it makes from placement. Its BUFx16f repeaters with 23 to 35 loads
# over 48 to 84 um read up to 376 ps of routed slew against 320, past any margin that its estimate
# allows (runs vt_first and wire_port_trial). A new driver with more loads than the limit keeps the
# group nearest to it, and every other group, taken in order along the net's longer side, gets a
# buffer of its own at its centre.
set fanout_limit [mtp::setting MTP_ECO_REPEATER_FANOUT]
set split_master [[ord::get_db] findMaster [mtp::setting MTP_ECO_SPLIT_BUFFER]]
if {$split_master eq "NULL"} {
  utl::error FLW 1030 "No cell [mtp::setting MTP_ECO_SPLIT_BUFFER] for splitting repeater nets."
}
set split_nets 0
set split_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $iterm $x $y]
    }
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    continue
  }

  # Order the loads along the longer side and cut them into even groups
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  set centres {}
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    lappend centres [list $group $cx $cy]
  }

  # Keep the group nearest the driver on its net
  lassign [$output getAvgXY] found dx dy
  if {!$found} {
    lassign [$inst getLocation] dx dy
  }
  set nearest 0
  set best -1
  for {set index 0} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres $index] group cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  for {set index 0} {$index < [llength $centres]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    lassign [lindex $centres $index] group cx cy
    set name "[$inst getName]_split$index"
    set buffer [odb::dbInst_create $block $split_master $name]
    $buffer setSourceType TIMING
    set group_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$cx - [$split_master getWidth] / 2}] [expr {$cy - [$split_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
utl::info FLW 1031 "Split $split_nets repeater nets over $fanout_limit loads with $split_buffers buffers."
set_placement_padding -global -left [mtp::setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT] \
  -right [mtp::setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT]

# Lock every unchanged cell while new and resized cells are legalized
# Left free, the legalizer shifted about 89,000 routed cells by a fraction of a micron to make room,
# and 16,087 nets had to be routed again.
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
mtp::connect_supplies

# Remove the wires of the nets whose cells changed; the global route then gives them new guides
# (eco_route.tcl)
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::mtp::port_clock_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1002 "The repair changed the cells of [dict size $touched] nets; their wires are removed."

# Write the repaired database for the routing session
# The routing runs in a session of its own: with both corners' parasitics still loaded, detailed
# routing went past the machine's 47 GB and was stopped.
orfs_write_db [file join [mtp::setting RESULTS_DIR] 7_eco_placed.odb]
orfs_write_sdc [file join [mtp::setting RESULTS_DIR] 7_eco_placed.sdc]
