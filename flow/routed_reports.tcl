# ============================================================================
# routed_reports.tcl  Extraction and path reports of a routed database
# ============================================================================

# Extraction drops the router's patches, so the caller writes its database
# first. The parasitics go to SPEF and serve both corners.
proc extract_and_report {spef prefix} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  set report $build/reports/${prefix}_paths.txt
  tee -file $report -quiet {report_checks -path_delay max -group_path_count 20 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 20 \
    -format full_clock_expanded -digits 1}

  set report $build/reports/${prefix}_clocks.txt
  close [open $report w]
  foreach corner {slow fast} {
    tee -file $report -append -quiet "report_clock_latency -scenes $corner -digits 1"
    tee -file $report -append -quiet "report_clock_skew -setup -scenes $corner -digits 1"
    tee -file $report -append -quiet "report_clock_skew -hold -scenes $corner -digits 1"
  }
}
