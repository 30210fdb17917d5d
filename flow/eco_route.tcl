# Global routing of the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_placed.odb 7_eco_placed.sdc
source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

set block [mtp::block]
set reports [mtp::setting REPORTS_DIR]

# Route the repaired placement again, every net on its old guide but the changed ones
# The detailed router, run on the routed database with the changed nets left open, grew to 41.7 GB by
# a fifth of its first pass and was stopped by the kernel three times, on 8 and 6 threads and on the
# jemalloc allocator as well (runs/eco_clean.rst, runs/eco_reroute.rst). The route stage's run from
# guides alone peaked at 43.4 GB and finished, so the detailed router starts from guides alone here
# too (eco_detail.tcl). A new global route of every net undid the repair: one unchanged critical net
# took 2.5 times its wire, and the clock tree moved (run eco_reroute). So the global router routes
# only the changed nets, whose wires eco.tcl removed, around the wires of the others, and every
# other net keeps the guide that the route stage gave it; then all signal wires are removed.
set_routing_layers -signal [mtp::setting MIN_ROUTING_LAYER]-[mtp::setting MAX_ROUTING_LAYER] \
  -clock [mtp::setting MTP_CLOCK_ROUTING_LAYERS]
pin_access
global_route -congestion_report_file [file join $reports 7_eco_congestion.rpt] \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
if {![grt::have_routes]} {
  utl::error FLW 1009 "Global routing of the ECO failed."
}
repair_antennas -iterations [mtp::setting MAX_REPAIR_ANTENNAS_ITER_GRT]
check_antennas -report_file [file join $reports 7_eco_grt_antennas.log]

set removed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 1008 "Removed the wires of $removed nets; $unguided nets with two or more pins have no guide."
if {$unguided > 0} {
  utl::error FLW 1012 "$unguided nets would reach the detailed router without a guide."
}
check_placement -verbose

orfs_write_db [file join [mtp::setting RESULTS_DIR] 7_eco_grt.odb]
orfs_write_sdc [file join [mtp::setting RESULTS_DIR] 7_eco_grt.sdc]
