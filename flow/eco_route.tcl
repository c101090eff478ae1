# ============================================================================
# eco_route.tcl  Detailed route, extraction and reports of the ECO stage
# ============================================================================

# Reads the ECO's incremental global route. ECO_FREE_PINS names a file of
# pins (one instance/pin a line, possibly none) whose nets lose their wires
# before the route: the pins of earlier tries' DRT-1231 stops, written by
# scripts/eco_route.py, which runs this session once a try.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed_reports.tcl]

read_db $build/5_2_eco_grt.odb
read_corner_libraries
set_dont_use_cells
read_tree_constraints constraints/func.sdc
set_parasitics

set_thread_count $::env(ROUTE_THREADS)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set block [ord::get_db_block]

proc destroy_pin_wires {block pins} {
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
  return [lsort -unique $nets]
}

set file [open $::env(ECO_FREE_PINS)]
set pins [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
set nets [destroy_pin_wires $block $pins]
puts "eco_route: [llength $pins] pins freed from earlier tries;\
  [llength $nets] nets lose their wires: [join $nets { }]"

# Last try: every signal net again from its guides
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco_route: every signal net routed again, $count wires taken up"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# With no net to route again, no pin freed and no marker left by the
# routing stage, the routed wires stand as they are. A missing count or
# marker file routes.
proc nothing_to_route {pins} {
  global build
  if {([info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)) || [llength $pins]} {
    return 0
  }
  foreach name [list $build/5_2_eco_changed.txt $build/reports/5_route_drc.rpt] {
    if {![file exists $name]} {
      return 0
    }
  }
  set file [open $build/5_2_eco_changed.txt]
  set changed [string trim [read $file]]
  close $file
  set file [open $build/reports/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  return [expr {$changed eq "0" && $markers == 0}]
}

# The violations that the routing stage left are worked again here, so the
# passes stop where that stage's did
if {[nothing_to_route $pins]} {
  puts "eco_route: no net to route again and no marker left, the detailed route is skipped"
  set violations 0
} else {
  detailed_route -verbose 1 -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $build/reports/5_2_eco_drc.rpt
  set violations [drt::detailed_route_num_drvs]
}

if {![design_is_routed -verbose]} {
  error "eco_route: some nets are not routed"
}
set antenna_nets [check_antennas -report_file $build/reports/5_2_eco_antennas.txt]

write_db $build/5_eco.odb

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

extract_and_report $build/5_eco.spef 5_2_eco

report_stage_figures 5_2_eco [concat [clock_figures] [list freed_pins [llength $pins] \
  drc_violations $violations antenna_nets $antenna_nets]]
