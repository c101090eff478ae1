# ============================================================================
# dump_cells.tcl  Cell masters, counts and core area as JSON
# ============================================================================

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um2 {width height} {
  global dbu
  expr {double($width) * $height / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

set masters {}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$type eq "CORE_SPACER" || [$master isFiller]} {
    set kind filler
  } elseif {[string match CORE* $type]} {
    set kind cell
  } else {
    set kind other
  }
  lappend masters [format {{"name": "%s", "kind": "%s", "type": "%s", "area_um2": %.6f, "count": %d}} \
    $name $kind $type [um2 [$master getWidth] [$master getHeight]] $count]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set file [open $::env(DUMP_JSON) w]
puts $file "{"
puts $file "  \"database\": \"[file tail $::env(DUMP_DB)]\","
puts $file [format {  "core_area_um2": %.4f,} [um2 [$core dx] [$core dy]]]
puts $file [format {  "die_area_um2": %.4f,} [um2 [$die dx] [$die dy]]]
puts $file "  \"instances\": [llength [$block getInsts]],"
puts $file "  \"masters\": \[\n    [join $masters ",\n    "]\n  \]"
puts $file "}"
close $file
puts "dump_cells: [dict size $counts] masters written to $::env(DUMP_JSON)"
