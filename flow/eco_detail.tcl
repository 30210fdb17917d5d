# Detailed routing of the timing ECO, as in the route stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_grt.odb 7_eco_grt.sdc
source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set reports [mtp::setting REPORTS_DIR]
if {![grt::have_routes]} {
  utl::error FLW 1010 "The ECO's database has no global routes."
}
set_propagated_clock [all_clocks]

# The route stage's arguments, on its eight threads; nothing else may run beside this session
set args [list -output_drc [file join $reports 7_eco_drc.rpt] -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$args
set iterations 0
while {[check_antennas] && $iterations < [mtp::setting MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  repair_antennas
  detailed_route {*}$args
  incr iterations
}
check_antennas -report_file [file join $reports 7_eco_antennas.log]
if {![design_is_routed]} {
  utl::error FLW 1011 "The ECO left nets unrouted."
}

# Fill and supplies, then the database for the final report
filler_placement [mtp::setting FILL_CELLS]
mtp::connect_supplies
if {[mtp::check_supplies] > 0} {
  utl::error FLW 1003 "Supply pins open or on the wrong rail after the ECO."
}
orfs_write_db [file join [mtp::setting RESULTS_DIR] 6_1_fill.odb]
orfs_write_sdc [file join [mtp::setting RESULTS_DIR] 6_1_fill.sdc]
