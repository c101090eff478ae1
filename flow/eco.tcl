# ============================================================================
# eco.tcl  Hold repair and reroute on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] net_pins.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

open_eco_session $build/5_2_eco_setup.odb $build/5_route.spef

set block [ord::get_db_block]
report_stage_figures 5_2_eco_setup [clock_figures]

# Pins before the setup repair, written by its session
set file [open $build/5_2_eco_pins.txt]
set before [read $file]
close $file

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# As at global route, scan_en is freed for hold. The repair crashed in one
# of two tries at 4 threads on run 10's route (signal 11 in the load
# calculation) and passed at 1 thread, so it runs on one.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*]
set_thread_count 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_thread_count $::env(ROUTE_THREADS)
set_dont_use_cells
read_tree_constraints constraints/func.sdc

# Cells that kept their footprint and place since the route are locked, so
# that legalization moves only new and resized cells. Unlocked, it moved
# enough cells on run 10's route to touch 98,426 nets.
set kept [dict create]
dict for {name pins} $before {
  foreach pin $pins {
    lassign $pin inst_name mterm footprint location orient
    dict set kept $inst_name [list $footprint $location $orient]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $kept [$inst getName]]} continue
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  if {[dict get $kept [$inst getName]] eq [list $footprint [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# The router can stop in pin access with DRT-1231 on pins of nets that the
# repair did not touch, as it did on run 10's route. Those nets lose their
# wires too, and the router runs again, at most ECO_ROUTE_TRIES times.
# Any other failure, or a DRT-1231 line whose pin is not read, stops the stage.
source [file join [file dirname [info script]] route_retry.tcl]

proc destroy_pin_wires {block pins} {
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
  return [lsort -unique $nets]
}

# The violations that the routing stage left are worked again here, so the
# passes stop where that stage's did
for {set try 1} {1} {incr try} {
  set log $build/logs/5_2_eco_route_$try.log
  set failed [catch {tee -file $log [list detailed_route -verbose 1 \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $build/reports/5_2_eco_drc.rpt]} message]
  if {!$failed} break
  set file [open $log]
  set text "[read $file]\n$message"
  close $file
  set pins [access_failures $text]
  if {$pins eq {} || $try >= $::env(ECO_ROUTE_TRIES)} {
    error "eco: detailed route failed on try $try: $message"
  }
  set nets [destroy_pin_wires $block $pins]
  puts "eco: try $try stopped on DRT-1231 at [llength $pins] pins;\
    [llength $nets] nets lose their wires: [join $nets { }]"
}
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
  route_tries $try drc_violations $violations antenna_nets $antenna_nets]]
