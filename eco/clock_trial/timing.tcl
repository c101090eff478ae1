# ============================================================================
# timing.tcl  Trial: clock figures and slack on a database and its SPEF
# ============================================================================

set flow [file join [file dirname [info script]] .. .. flow]
source [file join $flow setup.tcl]
source [file join $flow eco_session.tcl]
open_eco_session $::env(DB) $::env(SPEF)
puts "figures [clock_figures]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "setup violators: [llength [find_timing_paths -path_delay max -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]"
puts "hold violators: [llength [find_timing_paths -path_delay min -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]"
