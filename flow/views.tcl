# ============================================================================
# views.tcl  Hand-off views of the final database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out    $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
file mkdir $out

read_db $::env(VIEWS_DB)

# One corner a session, since with both loaded the fast model takes the slow
# clock-to-output
set tag [dict get {slow SS fast FF} $corner]
read_single_corner_libraries $tag

# The views copy of the constraints, without the driving cell on the inputs,
# after the parasitics, which choose the port budgets' reference register
read_spef $::env(VIEWS_SPEF)
read_tree_constraints $::env(VIEWS_SDC_DIR)/$mode.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

foreach view $::env(VIEWS_WRITE) {
  switch $view {
    lib {
      write_timing_model -library_name ${design}_[string tolower $tag] -cell_name $design \
        $out/${design}_[string tolower $tag].lib
    }
    sdc {
      write_sdc -no_timestamp -digits 3 $out/${design}_$mode.sdc
    }
    lef {
      write_abstract_lef $out/$design.lef
    }
    verilog {
      set physical {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
          lappend physical [$master getName]
        }
      }
      write_verilog -remove_cells $physical $out/$design.v
    }
    default {
      error "views: unknown view $view"
    }
  }
  puts "views: $view written"
}
