# ============================================================================
# route.tcl  Detailed routing and extraction
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed_reports.tcl]

read_db $build/5_1_global_route.odb
read_corner_libraries
set_dont_use_cells
read_tree_constraints constraints/func.sdc
set_parasitics

# The router's memory follows its regions more than its threads: its peak
# was 43.8 GB at 4 threads, so it runs with swap at 8
set_thread_count $::env(ROUTE_THREADS)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The passes stop at ROUTE_END_ITERATION, and what is left stays in the DRC
# report and the stage's figures
detailed_route -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $build/reports/5_route_drc.rpt
set violations [drt::detailed_route_num_drvs]

if {![design_is_routed -verbose]} {
  error "route: some nets are not routed"
}
set antenna_report $build/reports/5_route_antennas.txt
set antenna_nets [check_antennas -report_file $antenna_report]

# Extraction drops the router's patches, so the database is written first
write_db $build/5_route.odb

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

extract_and_report $build/5_route.spef 5_route

report_stage_figures 5_route [concat [clock_figures] [list \
  drc_violations $violations antenna_nets $antenna_nets]]
