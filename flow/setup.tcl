# ============================================================================
# setup.tcl  Libraries, parasitics and stage checks of ame
# ============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set vt_tags  [dict create LVT L RVT R SLVT SL]
set first_vt [dict get $vt_tags [lindex $::env(VT_LIST) 0]]

set_thread_count $::env(THREADS)
set stage_start [clock seconds]
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT_LIST) {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  lappend lef_files $platform/lef/$macro.lef
}

# Cell libraries come first, so that the SDC is read in ps and fF
proc read_libraries {} {
  global lib_dir
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
}

proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells $pattern]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # The kit leaves M8 and M9 without resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name matches nothing, so the stage stops on any
# warning raised while the SDC is read.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_as_warning
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_as_warning ::sta::sta_warn
  if {$failed} {
    error "read_constraints: $sdc: $message"
  }
}

# Modules are mapped before flattening, so a constant at a module's port
# stays as a tie cell and blocks the arcs of the gates that it feeds. Such a
# pin ends no real path, so it is left out when every arc from it is
# disabled by a constant.
proc constant_blocked_pins {} {
  global build
  set report $build/reports/disabled_edges.txt
  report_disabled_edges > $report
  set blocked [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+) (\S+) \S+ constant } $line -> inst pin]} {
      dict set blocked $inst/$pin 1
    }
  }
  close $file
  return $blocked
}

# check_setup prints nothing when every endpoint is constrained and clocked.
# It does not see an output port without a delay, which the unconstrained
# path group does. Clock pins behind a clock gate and unloaded macro outputs
# end unconstrained paths too, and are no data endpoints.
proc unconstrained_endpoints {} {
  set blocked [constant_blocked_pins]
  set found {}
  foreach path [find_timing_paths -unconstrained -path_group unconstrained \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$path is_unconstrained] || [get_property $pin is_register_clock]} continue
    set name [get_full_name $pin]
    if {[dict exists $blocked $name]} continue
    if {[get_property $pin direction] eq "input" || [string first / $name] < 0} {
      lappend found $name
    }
  }
  return $found
}

proc check_constraints {stage} {
  global build
  set report $build/reports/${stage}_check_setup.txt
  tee -file $report -quiet {check_setup -verbose}
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "check_constraints: check_setup is not clean, see $report"
  }
  set unconstrained [unconstrained_endpoints]
  if {[llength $unconstrained]} {
    puts "check_constraints: unconstrained [lrange $unconstrained 0 9]"
    error "check_constraints: [llength $unconstrained] unconstrained endpoints"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edges follow the data flow: streams in on the west above the bank row,
# results out on the east beside the keep-out, AHB and scan on the north.
proc constrain_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bank_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
    }
  }
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set um [list apply {{value dbu} {format %.3f [expr {double($value) / $dbu}]}}]

  set west_low  [{*}$um [expr {$bank_top + 2 * $dbu}] $dbu]
  set west_high [{*}$um [expr {[$die yMax] - 2 * $dbu}] $dbu]
  set_io_pin_constraint -region left:$west_low-$west_high \
    -pin_names [get_ports {rst_n motion_* pixel_*}]
  set_io_pin_constraint -region right:[{*}$um [$keepout yMin] $dbu]-[{*}$um [$keepout yMax] $dbu] \
    -pin_names [get_ports result_*]
  set_io_pin_constraint -region top:* -pin_names [get_ports {h* scan_*}]
}

# ----------------------------------------------------------------------------
# Physical checks
# ----------------------------------------------------------------------------

proc check_supplies {{option ""}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$loose > 0} {
    error "check_supplies: $loose supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$option
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "check_macros: $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "check_macros: $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "check_macros: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "check_macros: $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {![llength $boxes]} {
    error "check_macros: no macro found"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc vt_shares {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} continue
    dict incr counts $tag
    incr total
  }
  set shares {}
  foreach {tag name} {L lvt R rvt SL slvt} {
    lappend shares $name [format %.1f [expr {100.0 * [dict get $counts $tag] / max($total, 1)}]]
  }
  return $shares
}

proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0
  set macro_area 0
  set tap_area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set file [open $build/reports/${stage}_summary.txt w]
  puts $file [format "%-18s %s" stage $stage]
  puts $file [format "%-18s %d" elapsed_s [expr {[clock seconds] - $::stage_start}]]
  puts $file [format "%-18s %.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "%-18s %.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "%-18s %.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $file [format "%-18s %d" cells $cells]
  puts $file [format "%-18s %.1f" cell_area_um2 $cell_area]
  puts $file [format "%-18s %.1f" utilization_pct $utilization]
  foreach {name share} [vt_shares] {
    puts $file [format "%-18s %s" ${name}_pct $share]
  }
  close $file
  puts [read [set file [open $build/reports/${stage}_summary.txt]]][close $file]
}

# ============================================================================
# Clock tree, routing and final stages
# ============================================================================

# Procs below serve the stages after placement only

# Slow and fast views in one session, for setup and hold repair together.
# Files are named by release as sign-off names them. The macros have a
# typical view only, which serves both corners.
proc read_corner_libraries {} {
  global lib_dir
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $::env(VT_LIST) {
      foreach {group release} $releases {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# One corner alone (SS or FF), for the sessions that write or read a view of
# a single corner
proc read_single_corner_libraries {tag} {
  global lib_dir
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt $::env(VT_LIST) {
    foreach {group release} $releases {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
}

# Constraints with propagated clocks and port budgets from the built tree
proc read_tree_constraints {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
}

proc peak_memory_mb {} {
  set file [open /proc/self/status]
  set text [read $file]
  close $file
  if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
    error "peak_memory_mb: no VmHWM in /proc/self/status"
  }
  return [expr {$kilobytes / 1024}]
}

# Insertion delay and skew of each clock at its registers' clock pins, from
# the latest arrival (slow corner)
proc clock_figures {} {
  set figures {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $name -edge_triggered] \
                   -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      error "clock_figures: no register of $name has a clock arrival"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend figures ${name}_insertion_ps [format %.1f $mean] \
      ${name}_skew_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  return $figures
}

# Stage summary with the peak memory and any extra figures appended
proc report_stage_figures {stage {figures {}}} {
  global build
  report_stage $stage
  set file [open $build/reports/${stage}_summary.txt a]
  foreach {name value} [concat [list peak_memory_mb [peak_memory_mb]] $figures] {
    set line [format "%-18s %s" $name $value]
    puts $file $line
    puts $line
  }
  close $file
}
