# ============================================================================
# clock_eco.tcl  Trial: clock tree balance on the routed parasitics
# ============================================================================

# The tree stage balances the tree with delay cells (clktrim_buf*) on its own
# wire estimates. Some clock nets are then routed much slower than estimated:
# on run 19's route the net clknet_3_1_0_clk (9 loads over 170 um) took
# 49.9 ps of wire delay to its latest load, with a load slew of 153 ps at
# SS, where the tree stage had 33.7 ps and 111 ps, and the tile_align
# registers below it came up to 46 ps later than the tree stage had them
# (runs/run19/clock_tree.txt). These procs move the late branches earlier
# on the routed parasitics, with three kinds of change to the delay cells:
#   - a flavour swap to SLVT, which keeps every wire,
#   - a larger buffer in SLVT where a delay cell drives registers itself,
#   - a bypass, where a delay cell drives one tree cell: the tree cell moves
#     onto the delay cell's input net and the delay cell goes.
# A change is made only where it takes the branch's latest sink closer to the
# latest target and leaves its earliest sink at or above the floor.

# Tree cells below a clock port, parents first, with their parent, their
# input pin and the sink pins on their output net
proc routed_clock_tree {port} {
  set block [ord::get_db_block]
  set tree [dict create order {}]
  set pending [list [list [[$block findBTerm $port] getNet] ROOT]]
  dict set tree node ROOT [dict create parent "" input "" children {} sinks {}]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net node
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] &&
          $output ne "NULL" && [$output getNet] ne "NULL"} {
        set child [$inst getName]
        dict set tree node $child [dict create parent $node \
          input $child/[[$iterm getMTerm] getName] children {} sinks {}]
        dict with tree node $node {lappend children $child}
        dict lappend tree order $child
        lappend pending [list [$output getNet] $child]
      } else {
        set sink [$inst getName]/[[$iterm getMTerm] getName]
        dict with tree node $node {lappend sinks $sink}
      }
    }
  }
  return $tree
}

# Latest rise arrival of a pin at the slow corner
proc clock_pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Earliest and latest sink arrival below each tree cell
proc clock_subtree_ranges {tree} {
  set ranges [dict create]
  set order [dict get $tree order]
  foreach node [concat ROOT $order] {
    set low 1e30
    set high -1e30
    foreach sink [dict get $tree node $node sinks] {
      set arrival [clock_pin_arrival $sink]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    dict set ranges $node [list $low $high]
  }
  foreach node [lreverse $order] {
    set parent [dict get $tree node $node parent]
    lassign [dict get $ranges $node] low high
    lassign [dict get $ranges $parent] parent_low parent_high
    dict set ranges $parent [list [expr {min($low, $parent_low)}] [expr {max($high, $parent_high)}]]
  }
  return $ranges
}

proc clock_sink_spread {tree} {
  lassign [dict get [clock_subtree_ranges $tree] ROOT] low high
  return [format "%.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
}

proc is_delay_cell {name} {
  return [string match clktrim_buf* $name]
}

# Swaps delay cells on late branches to the SLVT flavour, and reverts a swap
# that takes its branch below the floor. Returns the number kept.
proc clock_vt_swaps {tree latest floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ranges [clock_subtree_ranges $tree]
  set swapped {}
  foreach node [dict get $tree order] {
    if {![is_delay_cell $node]} continue
    lassign [dict get $ranges $node] low high
    if {$high <= $latest} continue
    set inst [$block findInst $node]
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL" || [footprint [$inst getMaster]] ne [footprint $twin]} continue
    $inst swapMaster $twin
    lappend swapped $node $name
  }
  set ranges [clock_subtree_ranges $tree]
  set kept 0
  foreach {node name} $swapped {
    lassign [dict get $ranges $node] low high
    if {$low < $floor} {
      [$block findInst $node] swapMaster [$db findMaster $name]
    } else {
      incr kept
    }
  }
  puts "clock_eco: $kept delay cells swapped to SLVT, [expr {[llength $swapped] / 2 - $kept}] reverted"
  return $kept
}

# A delay cell that drives registers itself, on a late branch, becomes the
# given buffer where that takes its latest sink earlier and its earliest sink
# stays at or above the floor. The cell changes footprint, so legalization
# places it and its nets are routed again.
proc clock_upsizes {tree latest floor master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_eco: no master $master_name"
  }
  set ranges [clock_subtree_ranges $tree]
  set count 0
  foreach node [dict get $tree order] {
    if {![is_delay_cell $node] || ![llength [dict get $tree node $node sinks]]} continue
    lassign [dict get $ranges $node] low high
    if {$high <= $latest} continue
    set inst [$block findInst $node]
    set old [$inst getMaster]
    if {[$old getName] eq $master_name} continue
    $inst swapMaster $master
    set new_low 1e30
    set new_high -1e30
    foreach sink [dict get $tree node $node sinks] {
      set arrival [clock_pin_arrival $sink]
      set new_low [expr {min($new_low, $arrival)}]
      set new_high [expr {max($new_high, $arrival)}]
    }
    if {$new_high < $high && $new_low >= $floor} {
      incr count
      puts [format "clock_eco: %s %s to %s, sinks %.1f-%.1f to %.1f-%.1f ps" $node [$old getName] \
              $master_name $low $high $new_low $new_high]
    } else {
      $inst swapMaster $old
    }
  }
  puts "clock_eco: $count delay cells resized to $master_name"
  return $count
}

# Delay cells that drive one tree cell are bypassed, parents first, where
# their branch's latest sink is late and its earliest sink minus the cell's
# delay stays at or above the floor. The delay counts from the cell's input
# to its load's input, on the routed parasitics. Returns one list a bypass:
# cell, input net, output net, load instance, load pin and delay, for
# scripts/spef_bypass.py.
proc clock_bypasses {tree latest floor} {
  set block [ord::get_db_block]
  set ranges [clock_subtree_ranges $tree]
  set shift [dict create ROOT 0.0]
  set plans {}
  foreach node [dict get $tree order] {
    set parent [dict get $tree node $node parent]
    dict set shift $node [dict get $shift $parent]
    if {![is_delay_cell $node]} continue
    set children [dict get $tree node $node children]
    if {[llength $children] != 1 || [llength [dict get $tree node $node sinks]]} continue
    set load [dict get $tree node [lindex $children 0] input]
    set delay [expr {[clock_pin_arrival $load] - [clock_pin_arrival [dict get $tree node $node input]]}]
    lassign [dict get $ranges $node] low high
    set low [expr {$low - [dict get $shift $node]}]
    set high [expr {$high - [dict get $shift $node]}]
    if {$high > $latest && $low - $delay >= $floor} {
      dict set shift $node [expr {[dict get $shift $node] + $delay}]
      lappend plans [list $node $load $delay]
    }
  }

  set lines {}
  foreach plan $plans {
    lassign $plan node load delay
    set inst [$block findInst $node]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set slash [string last / $load]
    set load_inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
    set load_iterm [$load_inst findITerm [string range $load [expr {$slash + 1}] end]]
    if {[$load_iterm getNet] ne $output_net || [llength [$output_net getITerms]] != 2} {
      error "clock_eco: $node does not drive $load alone"
    }
    set output_name [$output_net getName]
    $load_iterm disconnect
    $load_iterm connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend lines [list $node [$input_net getName] $output_name [$load_inst getName] \
      [[$load_iterm getMTerm] getName] [format %.1f $delay]]
    puts [format "clock_eco: %s bypassed, %.1f ps, %s onto %s" $node $delay $load [$input_net getName]]
  }
  puts "clock_eco: [llength $lines] delay cells bypassed"
  return $lines
}
