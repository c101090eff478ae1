# ============================================================================
# integration_figures.tcl  Integration note figures of a routed database
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# One corner a session, since with both loaded the fast view takes the slow
# delays
set corner SS
if {[info exists ::env(INTEGRATION_CORNER)]} {
  set corner $::env(INTEGRATION_CORNER)
}
if {$corner ni {SS FF}} {
  error "integration_figures: corner $corner is neither SS nor FF"
}

read_db $::env(INTEGRATION_DB)

read_single_corner_libraries $corner

# Parasitics first, since the port budgets' reference register is chosen by
# clock arrival as the constraints are read
read_spef $::env(INTEGRATION_SPEF)
read_tree_constraints [file join [file dirname [info script]] .. constraints func.sdc]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Late rise arrivals at the clock pins of every register and SRAM, as the
# skew check reads them
puts "integration_figures: database [file tail $::env(INTEGRATION_DB)], corner $corner, mode func"
puts [format "%-6s %-6s %7s %10s %10s %10s  %s" clock corner sinks min_ps mean_ps max_ps latest]
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "integration_figures: [get_full_name $pin] has no arrival of $clock"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set times [lmap arrival $arrivals {lindex $arrival 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-6s %-6s %7d %10.1f %10.1f %10.1f  %s" $clock $corner [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [lindex $arrivals end 1]]
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Ports are grouped as the notes list them, and any other port on its own.
# The unread inputs sit at the far ends of their edges and are listed apart.
set groups {clk h* motion_* pixel_* rst_n result_* scan_*}
set unread {motion_last pixel_last htrans[0]}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend unread hwdata\[$bit\]
}
set spans [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set group $name
  if {$name in $unread} {
    set group unread
  } else {
    foreach pattern $groups {
      if {[string match $pattern $name]} {
        set group $pattern
        break
      }
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set edge inside
        set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
      dict lappend spans [list $edge $layer $group] $along
    }
  }
}

puts [format "%-6s %-6s %-10s %6s %10s %10s" edge layer ports pins from_um to_um]
foreach key [lsort [dict keys $spans]] {
  lassign $key edge layer group
  set places [lsort -real [dict get $spans $key]]
  puts [format "%-6s %-6s %-10s %6d %10s %10s" $edge $layer $group [llength $places] \
    [um [lindex $places 0]] [um [lindex $places end]]]
}

# ----------------------------------------------------------------------------
# Supply feeds
# ----------------------------------------------------------------------------

# Each size of pin shape is listed apart, since the net's own port carries
# thin shapes at the die edge beside the feed pins
puts [format "%-4s %-6s %-14s %6s %10s %10s %10s %s" net layer shape_um shapes first_um \
  last_um pitch_um centre_y_um]
foreach name {VDD VSS} {
  set shapes [dict create]
  foreach term [[$block findNet $name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set key [list [[$box getTechLayer] getName] "[um [$box getDX]] x [um [$box getDY]]"]
        dict lappend shapes $key [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
          [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
      }
    }
  }
  dict for {key places} $shapes {
    lassign $key layer size
    set centres [lsort -real -unique [lmap place $places {lindex $place 0}]]
    set rows [lsort -real -unique [lmap place $places {lindex $place 1}]]
    set pitches [lsort -unique [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      um [expr {$right - $left}]
    }]]
    puts [format "%-4s %-6s %-14s %6d %10s %10s %10s %s" $name $layer $size [llength $places] \
      [um [lindex $centres 0]] [um [lindex $centres end]] [join $pitches ,] [join $rows ,]]
  }
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# Macros, taps and fillers are left out, as the cell check counts
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    dict incr counts $tag
  }
}
foreach {tag flavour} {L LVT R RVT SL SLVT} {
  puts [format "integration_figures: %-4s %6d of %d cells, %.1f%%" $flavour \
    [dict get $counts $tag] $cells [expr {100.0 * [dict get $counts $tag] / $cells}]]
}
