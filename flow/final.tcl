# ============================================================================
# final.tcl  Fill, supply checks and final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/$::env(FINAL_SOURCE).odb
read_corner_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(FINAL_SOURCE).spef
}

# After the parasitics, since the port budgets' reference register is chosen
# by clock arrival as the constraints are read
read_tree_constraints constraints/func.sdc

set block [ord::get_db_block]

# The stage summary counts every placed cell, so it is written before fill
report_stage_figures 6_final [clock_figures]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells carry M1 shapes that can break
# spacing to the routed wires
set placed [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set fill [expr {[llength [$block getInsts]] - $placed}]

set file [open $build/reports/6_final_summary.txt a]
puts $file [format "%-18s %d" fill_cells $fill]
close $file

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical $build/6_final.v
