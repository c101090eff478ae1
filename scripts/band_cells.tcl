# ============================================================================
# band_cells.tcl  Cell area in the band under the keep-out
# ============================================================================

# BAND_DB names the database. Cells are counted by their centre, taps left
# out; the third region is the strip west of the keep-out's edge.

read_db $::env(BAND_DB)
set block [ord::get_db_block]

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set keepout [$blockage getBBox]
  }
}
set control_points [[$block findInst u_control_points.u_macro] getBBox]
set above_line [[$block findInst u_above_line.u_macro] getBBox]
set strip [expr {[$keepout xMin] - 21400}]

set regions [list \
  band  [list [$keepout xMin] [$control_points yMax] [$keepout xMax] [$keepout yMin]] \
  east  [list [$above_line xMin] [$above_line yMax] [$keepout xMax] [$control_points yMax]] \
  west  [list $strip [$control_points yMax] [$keepout xMin] [$keepout yMin]]]

foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set area [expr {$area + double([$bbox xMax] - [$bbox xMin]) * ([$bbox yMax] - [$bbox yMin])}]
    incr count
  }
  puts [format "band_cells: %-5s x %7.2f to %7.2f y %6.2f to %6.2f  cells %6d  filled %5.1f%%" \
    $name [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$y2 / 1000.0}] \
    $count [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}]]
}
