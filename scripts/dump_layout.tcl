# ============================================================================
# dump_layout.tcl  Instance boxes and net members as CSV
# ============================================================================

read_db $::env(DUMP_DB)
set block [ord::get_db_block]

proc box_fields {box} {
  format "%d,%d,%d,%d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Outline and blockages
# ----------------------------------------------------------------------------

set file [open $::env(DUMP_CELLS) w]
puts $file "kind,id,name,master,x0,y0,x1,y1"
puts $file "dbu,0,[$block getName],,[$block getDbUnitsPerMicron],0,0,0"
puts $file "die,0,[$block getName],,[box_fields [$block getDieArea]]"

set blockages 0
foreach blockage [$block getBlockages] {
  puts $file "keepout,[incr blockages],,,[box_fields [$blockage getBBox]]"
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# Fill is left out. Taps and end caps share one kind.
set counts [dict create macro 0 tap 0 cell 0 fill 0 unplaced 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isFiller] || $type eq "CORE_SPACER"} {
    dict incr counts fill
    continue
  }
  if {![$inst isPlaced]} {
    dict incr counts unplaced
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } else {
    set kind cell
  }
  dict incr counts $kind
  puts $file "$kind,[$inst getId],[$inst getName],[$master getName],[box_fields [$inst getBBox]]"
}
close $file

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# One line a signal net: its name, then the ids of the instances on it
set file [open $::env(DUMP_NETS) w]
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [[$iterm getInst] getId]
  }
  if {[llength $ids] > 0} {
    puts $file "[$net getName],[join $ids ,]"
    incr nets
  }
}
close $file

puts "dump_layout: $counts keepout $blockages nets $nets"
