# ============================================================================
# final.tcl  Fill, supply checks and final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_route.odb
read_corner_libraries
read_tree_constraints constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells carry M1 shapes that can break
# spacing to the routed wires
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set fill 0
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr fill [expr {[$master getType] eq "CORE_SPACER"}]
    if {[$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
}
report_stage_figures 6_final [concat [clock_figures] [list fill_cells $fill]]
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical $build/6_final.v
