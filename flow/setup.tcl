# Common settings and helpers for the flow hooks

# ORFS sources each hook inside a procedure, so everything here is global
namespace eval mtp {
  variable region_name PD_CH1
  variable switched_net VDD_CH1
  variable always_on_net VDD
  variable ground_net VSS
  variable site_width 0.054
  variable row_height 0.27
}

proc mtp::block {} {
  return [ord::get_db_block]
}

proc mtp::dbu {} {
  return [[mtp::block] getDbUnitsPerMicron]
}

proc mtp::to_dbu {microns} {
  return [expr {round($microns * [mtp::dbu])}]
}

proc mtp::to_um {dbu_value} {
  return [expr {double($dbu_value) / [mtp::dbu]}]
}

proc mtp::snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc mtp::snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Snap a database coordinate to a grid from an origin, up or down
proc mtp::snap_toward {value origin grid up} {
  set steps [expr {double($value - $origin) / $grid}]
  set steps [expr {$up ? int(ceil($steps - 1e-9)) : int(floor($steps + 1e-9))}]
  return [expr {$origin + $steps * $grid}]
}

proc mtp::area_um2 {master} {
  return [expr {[mtp::to_um [$master getWidth]] * [mtp::to_um [$master getHeight]]}]
}

# Read a flow setting once; every ::env access scans ORFS's large environment
proc mtp::setting {name} {
  if {![info exists ::mtp::settings($name)]} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      utl::error FLW 901 "Flow setting $name is not set."
    }
    set ::mtp::settings($name) $::env($name)
  }
  return $::mtp::settings($name)
}

# Instances of the switched domain by name, kit cells and macros alike
proc mtp::is_switched_name {name} {
  return [string match "[mtp::setting MTP_REGION_INSTANCE]/*" $name]
}

proc mtp::region {} {
  set region [[mtp::block] findRegion $mtp::region_name]
  if {$region eq "NULL"} {
    utl::error FLW 902 "Region $mtp::region_name is missing from the database."
  }
  return $region
}

proc mtp::region_box {} {
  set box [lindex [[mtp::region] getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc mtp::inside_box {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  return [expr {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1}]
}

# Keep-out box in database units, as the floorplan recorded it
proc mtp::keepout_box {} {
  set property [odb::dbStringProperty_find [mtp::block] mtp_keepout]
  if {$property eq "NULL"} {
    utl::error FLW 903 "The keep-out is not recorded in the database."
  }
  return [$property getValue]
}

proc mtp::macros {} {
  set macros {}
  foreach inst [[mtp::block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Scan twin of a plain flop: DFFHQNxN becomes SDFHxN of the same flavour, both with QN
proc mtp::scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_$flavour"
  }
  return ""
}

# The largest macro master sets the columns
proc mtp::column_macro {} {
  set largest ""
  foreach macro [mtp::macros] {
    set master [$macro getMaster]
    if {$largest eq "" || [mtp::area_um2 $master] > [mtp::area_um2 $largest]} {
      set largest $master
    }
  }
  return $largest
}

# Pin channel between two facing columns: room for about five hold buffers on every macro input
proc mtp::pin_channel {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set halo [mtp::setting MACRO_ROWS_HALO_X]
  set buffer [[ord::get_db] findMaster [regsub {TAPCELL} [mtp::setting TAP_CELL_NAME] BUFx2]]
  set hold_area [expr {2 * $inputs * 5 * [mtp::area_um2 $buffer]}]
  set height [mtp::to_um [$master getHeight]]
  set need [expr {2 * $halo + $hold_area / ($height * [mtp::setting MTP_STRIP_DENSITY])}]
  set width [mtp::snap [expr {max([mtp::setting MTP_MACRO_CHANNEL], $need)}] $mtp::site_width]
  utl::info FLW 953 [format "Pin channel %.2f um; hold buffers for %d inputs a macro need %.2f um" $width $inputs $need]
  return $width
}

# Width of two facing columns with their pin channel and outer halos
proc mtp::columns_width {} {
  set master [mtp::column_macro]
  set halo [mtp::setting MACRO_ROWS_HALO_X]
  return [expr {2 * [mtp::to_um [$master getWidth]] + [mtp::pin_channel $master] + 2 * $halo}]
}
