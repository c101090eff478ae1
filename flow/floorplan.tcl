# ============================================================================
# floorplan.tcl  Die, macros, keep-out, pins, taps, grid and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $design
set_dont_use_cells
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Round a length in um to a multiple of step, in database units
proc to_grid {value step {mode round}} {
  global dbu
  set step [expr {round($step * $dbu)}]
  return [expr {int([tcl::mathfunc::$mode [expr {double($value) * $dbu / $step}]]) * $step}]
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# Height on the row and M4 grid (2.16 um), width on the site and M5 grid
set die_height [to_grid [expr {sqrt($::env(DIE_AREA) / $::env(DIE_ASPECT))}] 2.16]
set die_width  [to_grid [expr {$::env(DIE_ASPECT) * $die_height / double($dbu)}] 0.432]
set margin     [to_grid $::env(CORE_MARGIN) 2.16]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
source $platform/openRoad/make_tracks.tcl

set core   [$block getCoreArea]
set site_w [to_grid 0.054 0.001]
set row_h  [to_grid 0.27 0.001]

# ----------------------------------------------------------------------------
# Keep-out for the process and thermal monitor
# ----------------------------------------------------------------------------

# A square of 8% of the die, centred a third of the width in from the east
# edge, widened outwards to whole sites and rows
set side     [expr {sqrt($::env(KEEPOUT_SHARE) * $die_width * $die_height)}]
set center_x [expr {$die_width - $die_width / 3.0}]
set center_y [expr {$die_height / 2.0}]
proc outward {value origin step mode} {
  expr {$origin + int([tcl::mathfunc::$mode [expr {double($value - $origin) / $step}]]) * $step}
}
set keepout [list \
  [outward [expr {$center_x - $side / 2}] [$core xMin] $site_w floor] \
  [outward [expr {$center_y - $side / 2}] [$core yMin] $row_h floor] \
  [outward [expr {$center_x + $side / 2}] [$core xMin] $site_w ceil] \
  [outward [expr {$center_y + $side / 2}] [$core yMin] $row_h ceil]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# cut_rows leaves rows through a placement blockage, so the rows are split
# here. One more row goes above and below the square, because the rails on
# its edges would lie in the M1 obstruction and be dropped.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 - $row_h || [$box yMin] >= $keepout_y2 + $row_h} continue
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set y      [$box yMin]
  set spans  [list [$box xMin] $keepout_x1 $keepout_x2 [$box xMax]]
  odb::dbRow_destroy $row
  foreach {x1 x2} $spans suffix {west east} {
    set count [expr {($x2 - $x1) / $site_w}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$suffix $site $x1 $y $orient HORIZONTAL $count $site_w
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros are found by master, and ordered by the wrapper that holds them
proc find_macros {masters order} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      dict set found [lindex [split [$inst getName] .] 0] $inst
    }
  }
  set ordered {}
  foreach wrapper $order {
    if {![dict exists $found $wrapper]} {
      error "find_macros: no macro of [join $masters /] under $wrapper"
    }
    lappend ordered [dict get $found $wrapper]
  }
  if {[dict size $found] != [llength $order]} {
    error "find_macros: [dict size $found] macros of [join $masters /], expected [llength $order]"
  }
  return $ordered
}

proc place_at {inst x y orientation} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Bank row along the south edge. Pairs are mirrored so that their pin edges
# face each other across a channel that holds the capture registers.
set banks [find_macros fakeram_256x128 \
  {u_ref_bank0 u_ref_bank1 u_ref_bank2 u_ref_bank3 u_source u_motion_field}]
set channel [to_grid $::env(CHANNEL_WIDTH) 0.054]
set x [$core xMin]
foreach {west east} $banks {
  place_at $west $x [$core yMin] MY
  set x [expr {$x + [[$west getMaster] getWidth] + $channel}]
  place_at $east $x [$core yMin] R0
  set x [expr {$x + [[$east getMaster] getWidth]}]
}
set bank_row_x2 $x
set bank_row_y2 [expr {[$core yMin] + [[[lindex $banks 0] getMaster] getHeight]}]
if {$bank_row_x2 >= $keepout_x1} {
  error "floorplan: the bank row ends at [um $bank_row_x2] um, past the keep-out"
}

# Control point and above line stores, centred in the band south of the
# keep-out: the control points face the fit logic to the west, the above line
# faces the decision to the east.
lassign [find_macros fakeram7_64x256 u_control_points] control_points
lassign [find_macros fakeram7_128x64 u_above_line] above_line
set pair_width [expr {[[$control_points getMaster] getWidth] + [[$above_line getMaster] getWidth]}]
set x [to_grid [um [expr {($keepout_x1 + $keepout_x2 - $pair_width) / 2}]] 0.054]
place_at $control_points $x [$core yMin] R0
place_at $above_line [expr {$x + [[$control_points getMaster] getWidth]}] [$core yMin] MY

foreach inst [concat $banks $control_points $above_line] {
  lassign [$inst getOrigin] x y
  puts [format "floorplan: %-24s %-4s origin %8s %8s" [$inst getName] [$inst getOrient] [um $x] [um $y]]
}
if {[[$control_points getBBox] yMax] > $keepout_y1} {
  error "floorplan: the control point store reaches into the keep-out"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows in the narrow channels can end up with no tap, while every cell must
# lie within the tap distance of one along its row
proc add_missing_taps {master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs {}
    if {[dict exists $taps $y]} {
      foreach x [dict get $taps $y] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          lappend xs $x
        }
      }
    }
    # Greedy cover: each new tap sits one distance past the covered reach
    set site [[$row getSite] getWidth]
    set reach [$box xMin]
    set gaps {}
    foreach x [concat [lsort -integer $xs] [expr {[$box xMax] + $distance}]] {
      while {$x - $distance > $reach && $reach < [$box xMax]} {
        set tap [expr {min($reach + $distance, [$box xMax] - $width, $x - $width)}]
        set tap [expr {[$box xMin] + (($tap - [$box xMin]) / $site) * $site}]
        lappend gaps $tap
        set reach [expr {$tap + $width + $distance}]
      }
      set reach [expr {max($reach, $x + $width + $distance)}]
    }
    foreach x $gaps {
      set inst [odb::dbInst_create $block $master TAP_CHANNEL_[incr added]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
  }
  puts "add_missing_taps: $added taps added"
}

set halo [um [to_grid $::env(MACRO_HALO) 0.054]]
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$first_vt -endcap_master TAPCELL_ASAP7_75t_$first_vt \
  -halo_width_x $halo -halo_width_y $halo
add_missing_taps TAPCELL_ASAP7_75t_$first_vt [expr {round($::env(TAP_DISTANCE) * $dbu)}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# clk sits at a fixed place on the north edge, above the tree's top buffer
set clock_x [expr {$::env(CLOCK_PIN_X) * $dbu}]
if {$clock_x > $keepout_x1 - 10 * $dbu} {
  error "floorplan: clk at x = $::env(CLOCK_PIN_X) um lies within 10 um of the keep-out"
}
set m5_width [expr {[[[ord::get_db_tech] findLayer M5] getWidth] / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list $::env(CLOCK_PIN_X) [um $die_height]] \
  -pin_size [list $m5_width 0.084] -force_to_die_boundary

constrain_pins
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

swap_scan_flops
global_connect

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

check_macros
check_supplies -floorplanning
report_stage 2_floorplan
write_db $build/2_floorplan.odb
