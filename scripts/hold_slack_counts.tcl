# ============================================================================
# hold_slack_counts.tcl  Hold endpoints by slack on the guides
# ============================================================================

# HOLD_DB names a global routing database; slack is read on the guides'
# parasitics over both corners.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(HOLD_DB)
read_corner_libraries
set_dont_use_cells
read_tree_constraints constraints/func.sdc
set_parasitics
estimate_parasitics -global_routing

foreach limit {0 5 10 15 20 25 30 35 40} {
  set paths [find_timing_paths -path_delay min -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1]
  puts [format "hold_slack_counts: below %2d ps  %6d endpoints" $limit [llength $paths]]
}
report_worst_slack -min -digits 1
