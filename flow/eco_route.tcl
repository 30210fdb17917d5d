# Routing of the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_placed.odb 7_eco_placed.sdc
source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set reports [mtp::setting REPORTS_DIR]

# Route the whole design globally for the guides, then detail-route the nets left without wires
# The incremental global router, started on the database loaded from disk, spent over 40 minutes on
# 16,087 changed nets without finishing, and 18 minutes on 8,747. A full global route took four
# minutes in the route stage.
set_routing_layers -signal [mtp::setting MIN_ROUTING_LAYER]-[mtp::setting MAX_ROUTING_LAYER] \
  -clock [mtp::setting MTP_CLOCK_ROUTING_LAYERS]
global_route -congestion_iterations 30 -verbose

# Route on six threads: the route stage peaked at 43.4 GB on eight, close to the machine's 47 GB
set_thread_count 6
detailed_route -output_drc [file join $reports 7_eco_drc.rpt] -verbose 1
check_antennas -report_file [file join $reports 7_eco_antennas.log]

# Fill and supplies, then the database for the final report
filler_placement [mtp::setting FILL_CELLS]
mtp::connect_supplies
if {[mtp::check_supplies] > 0} {
  utl::error FLW 1003 "Supply pins open or on the wrong rail after the ECO."
}
orfs_write_db [file join [mtp::setting RESULTS_DIR] 6_1_fill.odb]
orfs_write_sdc [file join [mtp::setting RESULTS_DIR] 6_1_fill.sdc]
