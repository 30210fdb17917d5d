# Netlist and placement table from a database

set database $::env(CHECKS_DB)
set prefix $::env(CHECKS_OUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the flat netlist without taps, end caps, fill and decaps, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $prefix.v
puts "db_export: wrote $prefix.v"

# Write one line a cell, with the core, die and region outlines first
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set out [open $prefix.place w]
puts $out "# Placement table of $database, written by scripts/db_export.tcl"
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set region [$inst getRegion]
  set region_name [expr {$region eq "NULL" ? "-" : [$region getName]}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set x -
    set y -
  }
  puts $out "cell [$inst getName] [$master getName] [$master getType] [format %.5f $area] $x $y [$inst getPlacementStatus] $region_name"
  incr count
}
close $out
puts "db_export: wrote $prefix.place with $count cells"
