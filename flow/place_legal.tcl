# Legalization of the global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(MTP_FLOW)/place_domains.tcl

# Legalize with power domains assigned first, as the placement stage does
# Timing repair and the wirelength improver are left to the placement stage, so that this database
# differs from the global placement only by the domain step and the moves to legal sites.
set padding [mtp::setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
set_placement_padding -global -left $padding -right $padding
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 1101 "Placement violations [check_placement -verbose]."

# Connect the supplies and hold every cell to its rail
mtp::connect_supplies
set faults [mtp::check_supplies]
if {$faults > 0} {
  utl::error FLW 1102 "$faults supply pins open or on the wrong rail."
}

write_db [file join [mtp::setting RESULTS_DIR] 3_3_place_legal.odb]
