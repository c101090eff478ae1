# ============================================================================
# leakage_report.tcl  Timing and leakage figures of one database
# ============================================================================

# Procs here serve eco/leakage.tcl too, which sources this file without
# REPORT_DB set

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc slack_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return 1e30
}

# Endpoints with a negative slack, one line each with the check
proc write_violators {file_name} {
  set file [open $file_name w]
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      puts $file "$check [get_full_name [get_property $path endpoint]]"
    }
  }
  close $file
}

# Worst and total negative slack of each corner, violators over both, and
# leakage by group
proc write_figures {name corners} {
  global build
  set file [open $build/reports/${name}_figures.txt w]
  foreach {check delay} {setup max hold min} {
    set count [llength [find_timing_paths -path_delay $delay -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1]]
    puts $file [format "%-8s %-6s %-14s %d" all $check violators $count]
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check delay} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
      puts $file [format "%-8s %-6s %-14s %.1f" $corner $check wns_ps $worst]
      puts $file [format "%-8s %-6s %-14s %.1f" $corner $check tns_ps $total]
    }
    set report $build/reports/${name}_power_$corner.txt
    report_power -scene $corner -digits 4 > $report
    set power [open $report]
    while {[gets $power line] >= 0} {
      if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
        puts $file [format "%-8s %-6s %-14s %.4f" $corner leak [string tolower $group]_mw \
                      [expr {1000.0 * $leakage}]]
      }
    }
    close $power
  }
  close $file
}

# ----------------------------------------------------------------------------
# Slew guard
# ----------------------------------------------------------------------------

# Cells that set the slew at each pin over the session's limit: the net's
# driver and the drivers of its inputs, since input slew reaches the output
proc slew_suspects {} {
  set names [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
                      -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} continue
      dict set names [$inst getName] 1
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
                            -filter "direction == output"] {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $upstream]]
          if {$inst ne "NULL"} {
            dict set names [$inst getName] 1
          }
        }
      }
    }
  }
  return $names
}

# Fails when a swapped cell sets the slew at a pin over the guard, which the
# session has set as its limit
proc check_slew_guard {swapped guard} {
  set suspects [slew_suspects]
  set over [lmap name $swapped {expr {[dict exists $suspects $name] ? $name : [continue]}}]
  puts "leakage: [llength $over] of [llength $swapped] swapped cells set the slew at a pin over the guard of $guard ps"
  if {[llength $over]} {
    error "leakage: swapped cells set the slew at pins over the guard: [lrange $over 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

if {![info exists ::env(REPORT_DB)]} {
  return
}

source [file join [file dirname [info script]] .. flow setup.tcl]
set build $::env(REPORT_OUT)
file mkdir $build/reports
set name $::env(REPORT_NAME)

read_db $::env(REPORT_DB)

# The flow loads the slow and fast views only, so the typical one gets a
# session of its own
switch $::env(REPORT_LIBS) {
  slow {
    set corners {slow fast}
    read_corner_libraries
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(REPORT_SPEF)
    }
    read_tree_constraints constraints/$::env(REPORT_MODE).sdc
  }
  typical {
    set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    set corners typical
    define_corners typical
    foreach vt $::env(VT_LIST) {
      foreach {group release} $releases {
        read_liberty -corner typical $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner typical $lib_dir/$macro.lib
    }
    read_spef -corner typical $::env(REPORT_SPEF)
    read_tree_constraints constraints/$::env(REPORT_MODE).sdc
  }
  default {
    error "leakage_report: REPORT_LIBS is slow or typical, not $::env(REPORT_LIBS)"
  }
}

# With a guard, the slew check on the cells that the ECO swapped, alone
if {[info exists ::env(REPORT_SLEW_GUARD)]} {
  source [file join [file dirname [info script]] .. flow vt_swap.tcl]
  set_max_transition $::env(REPORT_SLEW_GUARD) [current_design]
  set swapped {}
  set file [open $::env(REPORT_SWAPS)]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+\S+_ASAP7_75t_(?:L|SL)\s+\S+_ASAP7_75t_R$} $line -> name]} {
      error "leakage_report: unparsed line in $::env(REPORT_SWAPS): $line"
    }
    lappend swapped $name
  }
  close $file
  if {![llength $swapped]} {
    error "leakage_report: no swap in $::env(REPORT_SWAPS)"
  }
  check_slew_guard $swapped $::env(REPORT_SLEW_GUARD)
  exit 0
}

write_figures $name $corners
write_violators $build/reports/${name}_violators.txt

# ----------------------------------------------------------------------------
# Cells that the ECO leaves alone
# ----------------------------------------------------------------------------

# Before the ECO, the shift mode names every cell whose shift slack is under
# its margin. The swaps are timed in the functional mode only.
if {[info exists ::env(REPORT_TIGHT)]} {
  set setup_margin $::env(LEAKAGE_SHIFT_MARGIN_PS)
  set hold_margin  $::env(LEAKAGE_HOLD_MARGIN_PS)
  set file [open $::env(REPORT_TIGHT) w]
  set tight 0
  foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[slack_value [get_property $pin slack_max]] < $setup_margin ||
          [slack_value [get_property $pin slack_min]] < $hold_margin} {
        puts $file [[sta::sta_to_db_inst $cell] getName]
        incr tight
        break
      }
    }
  }
  close $file
  puts "leakage_report: $tight cells under the $::env(REPORT_MODE) margins"
}
