# ============================================================================
# tree_dump.tcl  Trial: every clk tree pin with its arrival and slew at SS
# ============================================================================

# Reads DB with its parasitics (SPEF, or the guides with KIND=grt, or the
# placement estimate of the tree stage with KIND=cts) and writes OUT: one
# line a pin of each net below the clk port, through buffers, inverters and
# clock gates: net, direction, pin, master, late rise arrival and slew in ps,
# and the cell's place in um. tree_report.py reads it.

set flow [file join [file dirname [info script]] .. .. flow]
source [file join $flow setup.tcl]
read_db $::env(DB)
read_corner_libraries
read_tree_constraints constraints/func.sdc
set_parasitics
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
switch $::env(KIND) {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    read_spef -corner slow $::env(SPEF)
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set pending [list [get_nets clk]]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  foreach pin [get_pins -of_objects $net] {
    set direction [get_property $pin direction]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $direction [get_full_name $pin] \
      $master [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$direction eq "input" && [regexp {^(BUF|INV|ICG|HB)} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set next [get_nets -of_objects $output]
        if {[llength $next]} {
          lappend pending $next
        }
      }
    }
  }
}
close $out
puts "tree_dump: [dict size $seen] nets written to $::env(OUT)"
