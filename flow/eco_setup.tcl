# ============================================================================
# eco_setup.tcl  Setup repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] net_pins.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

open_eco_session $build/5_route.odb $build/5_route.spef

set block [ord::get_db_block]
report_stage_figures 5_2_eco_start [clock_figures]

set file [open $build/5_2_eco_pins.txt w]
puts $file [net_pins $block]
close $file

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# Rebuffering needs each net's route tree from its guides, which the routed
# nets no longer match: setup repair stopped with RSZ-0074 on run 10's route,
# with the guides kept and with every net's guides cleared (global_route then
# routes nothing, as every net has wires). Setup is therefore repaired by
# sizing, Vt swaps and pin swaps. repair_design, and timing after gate
# cloning or after this repair in the same session, crashed in the load
# calculation on the extracted nets (signal 11 in LibertyPort::capacitance).
# Design rules are left to the global routing stage, and hold is repaired in
# a session of its own, which reads the database written here.
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning

write_db $build/5_2_eco_setup.odb
