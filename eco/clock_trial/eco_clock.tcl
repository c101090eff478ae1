# ============================================================================
# eco_clock.tcl  Clock tree balance on the routed database
# ============================================================================

# Trial of a clock balance on run 19's routed database, outside the flow and
# CI (run.sh). It writes the pins of every net as routed, moves the late
# branches of the clk tree earlier (clock_eco.tcl) and writes the bypasses
# for spef_bypass.py, whose parasitics a timing session then reads.

set flow [file join [file dirname [info script]] .. .. flow]
source [file join $flow setup.tcl]
source [file join $flow net_pins.tcl]
source [file join $flow eco_session.tcl]
source [file join $flow vt_swap.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]

open_eco_session $build/5_route.odb $build/5_route.spef

set block [ord::get_db_block]
report_stage_figures 5_2_eco_start [clock_figures]

set file [open $build/5_2_eco_pins.txt w]
puts $file [net_pins $block]
close $file

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set latest $::env(ECO_CLOCK_LATEST_PS)
set floor  $::env(ECO_CLOCK_FLOOR_PS)
set tree [routed_clock_tree clk]
puts "eco_clock: clk sinks [clock_sink_spread $tree] before, latest target $latest ps, floor $floor ps"

set vt_swaps [clock_vt_swaps $tree $latest $floor]
puts "eco_clock: clk sinks [clock_sink_spread $tree] after the swaps"
set resized [clock_upsizes $tree $latest $floor $::env(ECO_CLOCK_LEAF_BUFFER)]
puts "eco_clock: clk sinks [clock_sink_spread $tree] after the resizes"
set bypasses [clock_bypasses $tree $latest $floor]

set file [open $build/5_2_eco_clock_bypasses.txt w]
foreach line $bypasses {
  puts $file [join $line " "]
}
close $file

write_db $build/5_2_eco_clock.odb
report_stage_figures 5_2_eco_clock_changes [list clock_vt_swaps $vt_swaps clock_resized $resized \
  clock_bypasses [llength $bypasses]]
