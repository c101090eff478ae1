# ============================================================================
# pdn.tcl  Power grid of ame from the M1 rails to the M9 feeds
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Rails and straps         layer  width   spacing  pitch    offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 21.6 -offset 2.4

# M8 and M9 carry power only. At a 10.8 um pitch the M9 straps, fed at their
# ends, gave run 14 a static drop of 3.18% on VDD. A 5.4 um pitch halves
# their resistance (2.31% on run 14's currents).
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.4 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays put the V6 to V8 cuts closer than the layout rules
# allow, so their pitch is set here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The supply pins run across each macro on M4 and meet the core M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Feed pins
# ----------------------------------------------------------------------------

# The chip grid feeds the block at both ends of every M9 strap
proc add_feed_pins {length} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer M9]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set index 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        foreach {y1 y2} [list [$die yMin] [expr {[$die yMin] + $length}] \
                              [expr {[$die yMax] - $length}] [$die yMax]] {
          set term [odb::dbBTerm_create $net ${name}_feed_[incr index]]
          $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
          $term setIoType INOUT
          set pin [odb::dbBPin_create $term]
          odb::dbBox_create $pin $layer [$box xMin] $y1 [$box xMax] $y2
          $pin setPlacementStatus FIRM
        }
      }
    }
    if {$index == 0} {
      error "add_feed_pins: no M9 strap of $name reaches both edges"
    }
  }
}
add_feed_pins [expr {round(1.6 * [[ord::get_db_block] getDbUnitsPerMicron])}]
