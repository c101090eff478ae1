# ============================================================================
# leakage.tcl  RVT swaps by slack on the final routed database
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] leakage_report.tcl]
source [file join [file dirname [info script]] .. flow vt_swap.tcl]

read_db $build/6_start.odb
read_corner_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_leakage.spef
}

# After the parasitics, since the port budgets' reference register is chosen
# by clock arrival as the constraints are read
read_tree_constraints constraints/func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# Slew is held under a guard below the sign-off limit, since a swapped cell
# drives its net more weakly; the guard stands in for the Liberty limit in
# this session only
set slew_guard $::env(LEAKAGE_SLEW_GUARD_PS)
set_max_transition $slew_guard [current_design]

set setup_margin $::env(LEAKAGE_SETUP_MARGIN_PS)
set hold_margin  $::env(LEAKAGE_HOLD_MARGIN_PS)
set fast_margin  $::env(LEAKAGE_FAST_MARGIN_PS)
set batch_size   $::env(LEAKAGE_BATCH)

write_figures func_before {slow fast}
set slew_before [llength [slew_violators]]
write_violators $build/reports/func_before_violators.txt

# ----------------------------------------------------------------------------
# Footprints
# ----------------------------------------------------------------------------

# RVT twin of each LVT and SLVT master with the same footprint
set twins [dict create]
set unlike {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} continue
    if {[footprint $master] ne [footprint $twin]} {
      lappend unlike $name
      continue
    }
    dict set twins $name $twin
  }
}
puts "leakage: [dict size $twins] masters with an RVT twin of the same footprint"
if {[llength $unlike]} {
  puts "leakage: footprints differ from the RVT twin, not swapped: $unlike"
}

# ----------------------------------------------------------------------------
# Cells kept fast
# ----------------------------------------------------------------------------

# Cones into and out of the bank macros, and the accumulator loop
set fast [dict create]
foreach master $::env(LEAKAGE_FAST_MACROS) {
  set macros [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $macros]} {
    error "leakage: no instance of $master"
  }
  foreach cell [concat \
      [get_fanin -to [get_pins -of_objects $macros -filter "direction == input"] -flat -only_cells] \
      [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -flat -only_cells]] {
    dict set fast [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set registers [get_cells -quiet $::env(LEAKAGE_FAST_LOOPS)]
if {![llength $registers]} {
  error "leakage: no register matches $::env(LEAKAGE_FAST_LOOPS)"
}
set loop_fanout [dict create]
foreach cell [get_fanout -from [get_pins -of_objects $registers -filter "direction == output"] \
                -flat -only_cells] {
  dict set loop_fanout [[sta::sta_to_db_inst $cell] getName] 1
}
foreach cell [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] \
                -flat -only_cells] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[dict exists $loop_fanout $name]} {
    dict set fast $name 1
  }
}
puts "leakage: [dict size $fast] cells on the bank read paths and the accumulator loop"

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

set tight [dict create]
set file [open $build/reports/shift_tight.txt]
while {[gets $file name] >= 0} {
  dict set tight $name 1
}
close $file

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Registers keep their flavour: their clock pins load the tree, and a swap
# moves the clock arrivals and with them the register that sign-off takes as
# the port budgets' reference (on run 16, the reference moved 1.3 ps late at
# SS with 1,130 registers swapped, and two result_ready paths missed by
# 0.7 ps)
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set scene [sta::find_scene slow]
set cells [dict create]
set candidates {}
set skipped [dict create clock 0 register 0 shift 0 dont_touch 0]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  if {[drives_clock $inst]} {
    dict incr skipped clock
  } elseif {[dict exists $registers $name]} {
    dict incr skipped register
  } elseif {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
  } elseif {[dict exists $tight $name]} {
    dict incr skipped shift
  } else {
    dict set cells $name $cell
    lappend candidates [list $name [lindex [sta::instance_power $cell $scene] 2]]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "leakage: [llength $candidates] candidates; left alone: $skipped"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc cell_slacks {name} {
  global cells
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [dict get $cells $name]] {
    set setup [expr {min($setup, [slack_value [get_property $pin slack_max]])}]
    set hold  [expr {min($hold,  [slack_value [get_property $pin slack_min]])}]
  }
  return [list $setup $hold]
}

proc margin_of {name} {
  global fast fast_margin setup_margin
  if {[dict exists $fast $name]} {
    return $fast_margin
  }
  return $setup_margin
}

proc swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Cells swapped in this batch whose slack fell under the margin, or that set
# the slew at a pin over the guard, go back, until none does
proc revert_batch {names} {
  global swapped hold_margin
  set reverted 0
  while {[llength $names]} {
    set under {}
    set suspects [slew_suspects]
    foreach name $names {
      lassign [cell_slacks $name] setup hold
      if {$setup < [margin_of $name] || $hold < $hold_margin || [dict exists $suspects $name]} {
        lappend under $name
      }
    }
    foreach name $under {
      swap $name [lindex [dict get $swapped $name] 0]
      dict unset swapped $name
      incr reverted
    }
    if {![llength $under]} break
    set names [lmap name $names {expr {[dict exists $swapped $name] ? $name : [continue]}}]
  }
  return $reverted
}

set swapped [dict create]
set reverted 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
  set batch {}
  foreach candidate [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
    set name [lindex $candidate 0]
    lassign [cell_slacks $name] setup hold
    if {$setup >= [margin_of $name] && $hold >= $hold_margin} {
      lappend batch $name
    }
  }
  foreach name $batch {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set nets [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
    dict set swapped $name [list $master [[dict get $twins $master] getName] $nets]
    swap $name [[dict get $twins $master] getName]
  }
  set back [revert_batch $batch]
  incr reverted $back
  puts [format "leakage: cells %6d to %6d, %5d swapped, %4d reverted, %6d kept in all" \
          $first [expr {min($first + $batch_size, [llength $candidates]) - 1}] \
          [llength $batch] $back [dict size $swapped]]
}

# Earlier batches share paths with later ones, so every swap is judged again
incr reverted [revert_batch [dict keys $swapped]]

# A new violator takes back the swaps on its worst path, on the nets that the
# path's cells touch and on their clock nets, since a swapped load changes a
# net's delay too. Names are gathered before any swap, because a swap leaves
# the paths stale.
set before [dict create]
set file [open $build/reports/func_before_violators.txt]
while {[gets $file line] >= 0} {
  dict set before $line 1
}
close $file

proc path_neighbours {path} {
  set names {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] != 1} continue
    foreach pin [get_pins -of_objects $cell] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        set neighbour [get_cells -quiet -of_objects $load]
        if {[llength $neighbour] == 1 && [sta::sta_to_db_inst $neighbour] ne "NULL"} {
          lappend names [[sta::sta_to_db_inst $neighbour] getName]
        }
      }
    }
  }
  return $names
}

# From the second round on, a violator that stays takes back every swap in
# the cones of its endpoint and of its two registers' clock pins, since a
# swap there moves its data or clock arrival by slew and load
proc path_cones {path} {
  set pins [list [get_property $path endpoint]]
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $point]
    if {[llength $cell] == 1} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    }
  }
  set names {}
  # The fanin can hold the top cell, which has no instance in the database
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

for {set round 0} {1} {incr round} {
  set new 0
  set names {}
  set violators {}
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $before "$check $endpoint"]} {
        incr new
        lappend violators [format "%s %s %.2f ps" $check $endpoint [get_property $path slack]]
        lappend names {*}[path_neighbours $path]
        if {$round > 0} {
          lappend names {*}[path_cones $path]
        }
      }
    }
  }
  if {!$new} break
  if {$round == 5} {
    puts "leakage: new violators [join $violators {, }]"
    error "leakage: $new endpoints still violate that met before the swaps"
  }
  set back 0
  foreach name [lsort -unique $names] {
    if {[dict exists $swapped $name]} {
      swap $name [lindex [dict get $swapped $name] 0]
      dict unset swapped $name
      incr back
    }
  }
  incr reverted $back
  puts "leakage: $new new violators, $back swaps on and beside their paths reverted"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# A gap of fill takes the Vt of the cell on its left, as filler_placement
# chose it, so the fill right of each swapped cell is swapped too
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [join [$inst getLocation] ,] $inst
  }
}
set fill_swapped 0
dict for {name record} $swapped {
  set box [[$block findInst $name] getBBox]
  set key [$box xMax],[$box yMin]
  while {[dict exists $fillers $key]} {
    set filler [dict get $fillers $key]
    set master [[$filler getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
      $filler swapMaster [$db findMaster ${base}_ASAP7_75t_R]
      incr fill_swapped
    }
    set key [[$filler getBBox] xMax],[$box yMin]
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# No swapped cell sets the slew at a pin over the guard
set slew_after [llength [slew_violators]]
puts "leakage: pins over the slew guard of $slew_guard ps, $slew_before before and $slew_after after"
check_slew_guard [dict keys $swapped] $slew_guard

# Every swapped cell keeps its place, box and the net on each pin
set moved 0
dict for {name record} $swapped {
  lassign $record from to nets
  set inst [$block findInst $name]
  set now [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
  if {[[$inst getMaster] getName] ne $to || $now ne $nets} {
    incr moved
    puts "leakage: $name lost a connection in the swap"
  }
}
if {$moved} {
  error "leakage: $moved swapped cells changed their connections"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set file [open $build/reports/6_leakage_swaps.txt w]
dict for {name record} $swapped {
  puts $file [format "%-60s %-28s %s" $name {*}[lrange $record 0 1]]
}
close $file

set counts [dict create]
dict for {name record} $swapped {
  dict incr counts [regsub {.*_ASAP7_75t_} [lindex $record 0] {}]
}
set file [open $build/reports/6_leakage_counts.txt w]
puts $file [format "%-18s %d" candidates [llength $candidates]]
puts $file [format "%-18s %d" swapped [dict size $swapped]]
foreach tag {L SL} {
  puts $file [format "%-18s %d" swapped_from_$tag [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]]
}
puts $file [format "%-18s %d" reverted $reverted]
puts $file [format "%-18s %d" fill_swapped $fill_swapped]
foreach {key value} $skipped {
  puts $file [format "%-18s %d" skipped_$key $value]
}
puts $file [format "%-18s %d" fast_cells [dict size $fast]]
puts $file [format "%-18s %d" slew_guard_ps $slew_guard]
puts $file [format "%-18s %d" slew_over_before $slew_before]
puts $file [format "%-18s %d" slew_over_after $slew_after]
close $file

write_figures func_after {slow fast}
write_violators $build/reports/func_after_violators.txt
report_stage_figures 6_leakage

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}

write_db $build/6_leakage.odb
write_def $build/6_leakage.def
write_verilog -remove_cells $physical $build/6_leakage.v
