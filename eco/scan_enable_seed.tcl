# ============================================================================
# scan_enable_seed.tcl  One scan enable pin of each scan enable net
# ============================================================================

# Writes SEED_OUT: one pin a line, the scan enable pin (SE) of the first
# SDFH flop found on each net that reaches such a pin, in the form that
# ECO_SEED_PINS takes (flow/backend.mk). The ECO stage's route frees the
# wires of the nets of these pins from its first try. Reads SEED_DB.
# Run: SEED_DB=... SEED_OUT=... openroad -exit -no_init eco/scan_enable_seed.tcl

read_db $::env(SEED_DB)
set block [ord::get_db_block]
set seen [dict create]
set out [open $::env(SEED_OUT) w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  puts $out "[$inst getName]/SE"
}
close $out
if {![dict size $seen]} {
  error "scan_enable_seed: no scan enable net in $::env(SEED_DB)"
}
puts "scan_enable_seed: [dict size $seen] scan enable nets"
