# Global routing of the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_placed.odb 7_eco_placed.sdc
source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set block [mtp::block]
set reports [mtp::setting REPORTS_DIR]

# Route the repaired placement again from scratch
# The detailed router, run on the routed database with the changed nets left open, grew to 41.7 GB by
# a fifth of its first pass and was stopped by the kernel three times, on 8 and 6 threads and on the
# jemalloc allocator as well (runs/eco_clean.rst, runs/eco_reroute.rst). The route stage's run from
# guides alone peaked at 43.4 GB and finished. So every signal wire is removed, and both routers run
# as in the route stage, each in a session of its own.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 1008 "Removed the wires of $removed nets."

set_routing_layers -signal [mtp::setting MIN_ROUTING_LAYER]-[mtp::setting MAX_ROUTING_LAYER] \
  -clock [mtp::setting MTP_CLOCK_ROUTING_LAYERS]
pin_access
global_route -congestion_report_file [file join $reports 7_eco_congestion.rpt] \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
if {![grt::have_routes]} {
  utl::error FLW 1009 "Global routing of the ECO failed."
}
repair_antennas -iterations [mtp::setting MAX_REPAIR_ANTENNAS_ITER_GRT]
check_placement -verbose
check_antennas -report_file [file join $reports 7_eco_grt_antennas.log]

orfs_write_db [file join [mtp::setting RESULTS_DIR] 7_eco_grt.odb]
orfs_write_sdc [file join [mtp::setting RESULTS_DIR] 7_eco_grt.sdc]
