# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_route.odb
read_corner_libraries
set_dont_use_cells
read_tree_constraints constraints/func.sdc
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

set_thread_count $::env(ROUTE_THREADS)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
report_stage_figures 5_2_eco_start [clock_figures]

# ----------------------------------------------------------------------------
# Pins of each signal net
# ----------------------------------------------------------------------------

# A net keeps its wires unless a pin on it was added, removed, resized or
# moved, so only those nets are routed again. A Vt swap keeps the cell's
# footprint and pins, so the flavour is left out of the master's name.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
        $footprint [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set before [net_pins $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# Rebuffering needs each net's route tree from its guides, which the routed
# nets no longer match: setup repair stopped with RSZ-0074 on run 10's route,
# with the guides kept and with every net's guides cleared (global_route then
# routes nothing, as every net has wires). Setup is therefore repaired by
# sizing, Vt swaps and pin swaps. repair_design, and timing after gate
# cloning, crashed in the load calculation on the extracted nets, so neither
# is used, and the design rules are left to the global routing stage. As
# there, scan_en is freed for hold.
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use_cells
read_tree_constraints constraints/func.sdc

detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental -congestion_report_file $build/reports/5_2_eco_congestion.rpt
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The violations that the routing stage left are worked again here, so the
# passes stop where that stage's did
detailed_route -verbose 1 -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $build/reports/5_2_eco_drc.rpt
set violations [drt::detailed_route_num_drvs]

if {![design_is_routed -verbose]} {
  error "eco: some nets are not routed"
}
set antenna_nets [check_antennas -report_file $build/reports/5_2_eco_antennas.txt]

write_db $build/5_eco.odb

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.spef
}

set report $build/reports/5_2_eco_paths.txt
tee -file $report -quiet {report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 20 \
  -format full_clock_expanded -digits 1}

report_stage_figures 5_2_eco [concat [clock_figures] [list changed_nets $changed \
  drc_violations $violations antenna_nets $antenna_nets]]
