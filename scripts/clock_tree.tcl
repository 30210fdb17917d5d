# Clock arrivals of one corner

set database $::env(CHECKS_DB)
set spef $::env(CHECKS_SPEF)
set prefix $::env(CHECKS_OUT)

# Read the corner's cells and the macros' typical views
suppress_message STA 1212
foreach liberty $::env(CHECKS_LIBERTY) {
  read_liberty $liberty
}
read_db $database
puts "clock_tree: read $database"

# Read the extracted wires
# The SPEF names its hierarchy with its own divider, so that the slashes in the flat names of the
# database stay part of each name. Read it with that divider and go back to / afterwards.
set divider /
set header [open $spef]
while {[gets $header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    break
  }
}
close $header
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
puts "clock_tree: read $spef"

# Read the mode's constraints and propagate the clocks
# ::clock_tree_built stays unset, so the port delays take the clock edge without a reference pin.
# Clock arrivals do not depend on them, and the mean arrival is not worked out twice.
foreach sdc $::env(CHECKS_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
puts "clock_tree: read $::env(CHECKS_SDC)"

# Apply the self-test's change to the design
if {[info exists ::env(CHECKS_CHANGE)] && $::env(CHECKS_CHANGE) ne ""} {
  source $::env(CHECKS_CHANGE)
  puts "clock_tree: applied $::env(CHECKS_CHANGE)"
}

set out [open $prefix.tsv w]
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}

# Find the macros and their clock pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
set clock_pins {}
foreach name [dict keys $macros] {
  foreach pin [get_pins -of_objects [get_cells [string map [list \[ {\[} \] {\]}] $name]]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend clock_pins [list macro $pin]
    }
  }
}

# Find the clock pins of the registers, clocked or not
# This also builds the timing graph. An arrival asked for before the graph exists crashes OpenROAD,
# so keep this step ahead of the arrivals.
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macros [get_name [get_cells -of_objects $pin]]]} {
    lappend clock_pins [list register $pin]
  }
}

# Write the early and late rising arrival at every clock pin
foreach entry $clock_pins {
  lassign $entry kind pin
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {$clocks eq ""} {
    set clocks -
  }
  puts $out "pin\t$kind\t[get_full_name $pin]\t[join $clocks ,]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
puts "clock_tree: [llength $clock_pins] clock pins of registers and macros"

# Walk the tree up from the clock pins and list its drivers
set seen {}
set drivers {}
set pending [lmap entry $clock_pins { lindex $entry 1 }]
while {[llength $pending]} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      dict set drivers [get_full_name $port] 1
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name $driver] 1
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend pending $input
      }
    }
  }
}
foreach driver [dict keys $drivers] {
  puts $out "driver\t$driver"
}
puts "clock_tree: [dict size $seen] clock nets, [dict size $drivers] drivers"

# List the drivers whose nets have no extracted wires
report_parasitic_annotation -report_unannotated > $prefix.unannotated
close $out
puts "clock_tree: wrote $prefix.tsv"
