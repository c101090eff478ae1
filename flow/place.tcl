# ============================================================================
# place.tcl  Scan stitching, timing-driven placement and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/2_floorplan.odb
read_libraries
set_dont_use_cells
read_constraints constraints/func.sdc
set_parasitics

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

set density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Band under the keep-out
# ----------------------------------------------------------------------------

# Between the stores and the keep-out, M1 to M4 carry all the east-west
# wiring of the south half, and run 13 left there its global route overflow
# and all but 6 of its 422 routing violations. Cells in the band are capped
# at BAND_DENSITY percent so that the wiring has room.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set keepout [$blockage getBBox]
  }
}
set control_points [[$block findInst u_control_points.u_macro] getBBox]
set above_line [[$block findInst u_above_line.u_macro] getBBox]

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
create_blockage -max_density $::env(BAND_DENSITY) -region [list \
  [microns [$keepout xMin]] [microns [$control_points yMax]] \
  [microns [$keepout xMax]] [microns [$keepout yMin]]]
create_blockage -max_density $::env(BAND_DENSITY) -region [list \
  [microns [$above_line xMin]] [microns [$above_line yMax]] \
  [microns [$keepout xMax]] [microns [$control_points yMax]]]

# ----------------------------------------------------------------------------
# Scan chains and pins
# ----------------------------------------------------------------------------

# A first placement without pins gives the flop locations for stitching
global_placement -skip_io -density $density

stitch_scan_chains $build/1_synth.sync $::env(SCAN_CHAINS_CLK) $::env(SCAN_CHAINS_HCLK) \
  BUFx2_ASAP7_75t_$first_vt
global_connect

constrain_pins
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $density

# The legalizer takes the band's caps for hard blockages and fails, so they
# go once the global placement has kept to them
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
report_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports leaves inputs under case analysis alone. scan_mode drives a
# single inverter already.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_$first_vt -buffer_name scan_en_buffer

repair_design
repair_timing -setup -repair_tns 20
estimate_parasitics -placement
report_stage 3_2_repair

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# The repaired placement is kept, since the legalizer can fail on a few cells
write_db $build/3_2_repair.odb
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints 3_place
check_macros
check_supplies

set report $build/reports/3_place_paths.txt
tee -file $report -quiet {report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 \
  -format full_clock_expanded -digits 1}
report_stage 3_place
write_db $build/3_place.odb
