# ============================================================================
# ir_layers.tcl  Static drop with layer resistances scaled
# ============================================================================

# Environment: IR_DB (routed database), IR_POWER (instances.tsv of a sign-off
# power run), IR_SCALE (pairs of layer and factor, may be empty), IR_OUT
# (voltage file). Every SRAM takes 2 mW more than the table, as the
# specification's analysis does. Resistances are the kit's, per square and
# per cut.

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Layer resistances
set ohms {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.380  V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401  V9 6.3
}
foreach {layer factor} $::env(IR_SCALE) {
  dict set ohms $layer [expr {[dict get $ohms $layer] * $factor}]
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Instance power
set watts [dict create]
set file [open $::env(IR_POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {[string match fakeram* $cell]} {
    set total [expr {$total + 0.002}]
  }
  dict set watts $name $total
}
close $file

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  } elseif {![string match {FILLER*} $name] && ![string match {TAP*} $name] &&
            ![string match {PHY_EDGE*} $name]} {
    incr missing
  }
}
if {$missing} {
  error "ir_layers: $missing instances have no power in $::env(IR_POWER)"
}

analyze_power_grid -net VDD -voltage_file $::env(IR_OUT)
