# ============================================================================
# clock_tree.tcl  Clock gate copies and tree balancing
# ============================================================================

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# Cuts a list of load pins at the widest gap along the longer side of their
# box, for as long as that gap exceeds gap, a part holds more than limit pins
# or its box is longer than span. Without such a gap the cut falls at the
# middle.
proc split_loads {iterms limit gap {span 1e12}} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]

  set widest 0
  set cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$step > $widest} {
      set widest $step
      set cut $index
    }
  }
  if {$widest <= $gap} {
    if {[llength $iterms] <= $limit && max($width, $height) <= $span} {
      return [list $iterms]
    }
    set cut [expr {[llength $sorted] / 2}]
  }

  set low  [lmap point [lrange $sorted 0 $cut-1] {lindex $point 0}]
  set high [lmap point [lrange $sorted $cut end] {lindex $point 0}]
  return [concat [split_loads $low $limit $gap $span] [split_loads $high $limit $gap $span]]
}

# Each part of a gate's registers gets its own copy of the gate, placed at
# the centre of the part. The first part keeps the original gate.
proc copy_clock_gates {limit gap_um span_um} {
  set block [ord::get_db_block]
  set gap  [expr {$gap_um * [$block getDbUnitsPerMicron]}]
  set span [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set parts [split_loads $loads $limit $gap $span]
    if {[llength $parts] < 2} continue

    set index 0
    foreach part $parts {
      set copy $gate
      if {$index > 0} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$copy findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $part {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach iterm $part {
        lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $copy setPlacementStatus PLACED
      incr index
    }
    puts "copy_clock_gates: [$gate getName] with [llength $loads] loads in\
      [llength $parts] parts ([join [lmap part $parts {llength $part}] {, }])"
  }
  puts "copy_clock_gates: $copies copies added"
}

# Gated nets of at most limit registers lose the builder's buffers, and the
# gate, resized to master, drives its registers itself. The builder puts two
# or three buffer levels below even a small gate.
proc collapse_gated_trees {limit master} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $master]
  set collapsed 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set root [[$gate findITerm GCLK] getNet]
    if {$root eq "NULL"} continue

    set cells {}
    set loads {}
    set pending [list $root]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
            $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend cells $inst
          lappend pending [$output getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    if {![llength $cells] || [llength $loads] > $limit} continue
    if {[lsearch -regexp [lmap cell $cells {[$cell getMaster] getName}] {^INV}] >= 0} continue

    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $root
    }
    foreach cell $cells {
      set net [[$cell getFirstOutput] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr removed
    }
    $gate swapMaster $gate_master
    incr collapsed
  }
  puts "collapse_gated_trees: $collapsed gates drive their registers, $removed buffers removed"
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Cells, from a dictionary of cell delays, whose sum comes nearest to the
# delay asked for. Each cell counts as 2 ps of error, so that one slow cell
# wins over several fast ones.
proc delay_chain {delay delays} {
  if {$delay <= 0 || ![dict size $delays]} {
    return {}
  }
  set cell [lindex [dict keys $delays] 0]
  set step [dict get $delays $cell]
  set rest [dict remove $delays $cell]
  set best {}
  set best_cost $delay
  for {set count 0} {$count * $step <= $delay + $step} {incr count} {
    set chain [concat [lrepeat $count $cell] [delay_chain [expr {$delay - $count * $step}] $rest]]
    set total 0.0
    foreach link $chain {
      set total [expr {$total + [dict get $delays $link]}]
    }
    set cost [expr {abs($delay - $total) + 2.0 * [llength $chain]}]
    if {$cost < $best_cost} {
      set best $chain
      set best_cost $cost
    }
  }
  return $best
}

# Inserts a chain of delay cells ahead of the pins, at the given place in um
proc insert_delay_chain {pins chain x y} {
  set block [ord::get_db_block]
  set names {}
  if {![llength $pins]} {
    error "insert_delay_chain: no load pins for a chain of [llength $chain] at ($x, $y)"
  }
  foreach cell $chain {
    set name [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clktrim_buf -net_name clktrim_net]]
    [[[$block findInst $name] getFirstOutput] getNet] setSigType CLOCK
    lappend names $name
  }
  return $names
}

# The tree below a clock port is timed, and every sink is delayed towards a
# target, the latest mean arrival over the leaf nets of the first pass. Delay
# goes in at the highest tree cell whose whole subtree can take it. Later
# passes correct what legalization and the estimates of the cell delays left.
proc balance_clock_tree {port passes delays} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target ""
  set inserted {}
  set_propagated_clock [get_clocks $port]

  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement

    # Delays of the cells that the last pass inserted
    set sums [dict create]
    foreach name $inserted {
      set cell [[[$block findInst $name] getMaster] getName]
      set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                       [get_property [get_pins $name/A] arrival_max_rise]}]
      dict lappend sums $cell $delay
    }
    dict for {cell values} $sums {
      dict set delays $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    if {[dict size $sums]} {
      puts "balance_clock_tree: delays [dict map {cell delay} $delays {format %.1f $delay}]"
    }

    # Tree cells below the port, parents first
    array unset parent
    array unset children
    array unset sinks
    array unset input
    array unset arrivals
    array unset latest
    array unset added
    set order {}
    set pending [list [list [[$block findBTerm $port] getNet] ROOT]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net node
      set children($node) {}
      set sinks($node) {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] &&
            $output ne "NULL" && [$output getNet] ne "NULL"} {
          set child [$inst getName]
          set parent($child) $node
          set input($child) $child/[[$iterm getMTerm] getName]
          lappend children($node) $child
          lappend order $child
          lappend pending [list [$output getNet] $child]
        } else {
          lappend sinks($node) [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }

    # Sink arrivals and the latest one below each tree cell
    set earliest 1e30
    set count 0
    foreach node [concat ROOT $order] {
      set arrivals($node) [lmap pin $sinks($node) {get_property [get_pins $pin] arrival_max_rise}]
      set latest($node) [tcl::mathfunc::max -1e30 {*}$arrivals($node)]
      if {[llength $arrivals($node)]} {
        set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$arrivals($node)])}]
        incr count [llength $arrivals($node)]
      }
    }
    foreach node [lreverse $order] {
      set latest($parent($node)) [expr {max($latest($parent($node)), $latest($node))}]
    }
    if {$target eq ""} {
      set target -1e30
      foreach node [concat ROOT $order] {
        if {[llength $arrivals($node)]} {
          set mean [expr {[tcl::mathop::+ {*}$arrivals($node)] / [llength $arrivals($node)]}]
          set target [expr {max($target, $mean)}]
        }
      }
    }
    puts [format "balance_clock_tree: %s pass %d, %d sinks at %.1f to %.1f ps, target %.1f ps" \
            $port $pass $count $earliest $latest(ROOT) $target]

    # Delay chains from the root down. Sinks that share a net with tree cells
    # get a chain of their own.
    set inserted {}
    set added(ROOT) 0.0
    foreach node $order {
      set added($node) $added($parent($node))
      lassign [[$block findInst $node] getLocation] x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      set chain [delay_chain [expr {$target - $latest($node) - $added($node)}] $delays]
      if {[llength $chain]} {
        lappend inserted {*}[insert_delay_chain [get_pins $input($node)] $chain $x $y]
        foreach cell $chain {
          set added($node) [expr {$added($node) + [dict get $delays $cell]}]
        }
      }
      if {[llength $children($node)] && [llength $sinks($node)]} {
        set room [expr {$target - [tcl::mathfunc::max {*}$arrivals($node)] - $added($node)}]
        set chain [delay_chain $room [dict filter $delays key BUF*]]
        if {[llength $chain]} {
          # get_pins misses escaped names given as a list, so one at a time
          set pins [lmap pin $sinks($node) {get_pins $pin}]

          # The chain sits among its sinks. At the tree cell, run 14 left a
          # BUFx2 driving 47 um to seven tile_align registers (72 ps at TT).
          set sum_x 0.0
          set sum_y 0.0
          foreach pin $pins {
            lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] pin_x pin_y
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
          }
          set sink_x [expr {$sum_x / [llength $pins] / $dbu}]
          set sink_y [expr {$sum_y / [llength $pins] / $dbu}]
          lappend inserted {*}[insert_delay_chain $pins $chain $sink_x $sink_y]
        }
      }
    }
    puts "balance_clock_tree: $port pass $pass, [llength $inserted] delay cells"
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Leaf nets whose slowest sink sees more than limit ps are cut in two along
# their longer side. The limit applies at the sinks, as the clock slew limit
# does. The far half gets a buffer of the driver's kind at its
# centre, and the balancing that follows evens out the delay it adds.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 2} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set tree 0
    foreach iterm $loads {
      if {[regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
      }
    }
    if {$tree} continue
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} continue

    set parts [split_loads $loads [expr {([llength $loads] + 1) / 2}] 1e12]
    foreach part [lrange $parts 1 end] {
      set x 0
      set y 0
      foreach iterm $part {
        lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set pins [lmap iterm $part {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set name [get_full_name [insert_buffer -buffer_cell [[$driver getMaster] getName] \
        -load_pins $pins -location [list [expr {double($x) / [llength $part] / $dbu}] \
        [expr {double($y) / [llength $part] / $dbu}]] -buffer_name clkslew_buf -net_name clkslew_net]]
      [[[$block findInst $name] getFirstOutput] getNet] setSigType CLOCK
    }
    puts [format "split_slow_clock_nets: %s at %.1f ps in %d parts" [$net getName] $worst [llength $parts]]
    incr split
  }
  puts "split_slow_clock_nets: $split nets split"
}
