# ============================================================================
# dump_floorplan.tcl  Floorplan and scan facts of a database as JSON
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}

proc box_json {box} {
  format {[%s, %s, %s, %s]} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc list_json {items} {
  return "\[[join $items {, }]\]"
}

set out {}

# ----------------------------------------------------------------------------
# Settings and outline
# ----------------------------------------------------------------------------

set settings {}
foreach name {DIE_AREA DIE_ASPECT KEEPOUT_SHARE MAX_ROUTING_LAYER SCAN_CHAINS_CLK SCAN_CHAINS_HCLK TAP_DISTANCE} {
  lappend settings "[quote [string tolower $name]]: [quote $::env($name)]"
}
lappend out "\"settings\": {[join $settings {, }]}"

set die  [$block getDieArea]
set core [$block getCoreArea]
lappend out "\"die\": [box_json $die]"
lappend out "\"core\": [box_json $core]"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set instances {}
set macros {}
set area [dict create cell 0.0 tap 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
      \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]],\
      \"box\": [box_json [$inst getBBox]]}"
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  # Fill cells take the space that utilization leaves, so they are not counted
  if {[$master getType] ne "CORE_SPACER"} {
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set placed [expr {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"}]
  lappend instances "\[[quote [$inst getName]], \"$kind\", $placed, [string range [box_json [$inst getBBox]] 1 end]"
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend out [format {"utilization_pct": %.2f} \
  [expr {100.0 * ([dict get $area cell] + [dict get $area tap] + [dict get $area macro]) / $core_area}]]
lappend out [format {"cell_area_um2": %.2f} [dict get $area cell]]
lappend out "\"macros\": [list_json $macros]"
lappend out "\"instances\": [list_json $instances]"

# ----------------------------------------------------------------------------
# Blockages and shapes near the keep-out
# ----------------------------------------------------------------------------

set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  lappend blockages [box_json [$blockage getBBox]]
}
lappend out "\"placement_blockages\": [list_json $blockages]"

set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions "{\"layer\": [quote [[$box getTechLayer] getName]], \"box\": [box_json $box]}"
}
lappend out "\"routing_obstructions\": [list_json $obstructions]"

# Only shapes near the nominal square are written, the check judges them
set side [expr {sqrt($::env(KEEPOUT_SHARE) * [$die dx] * [$die dy])}]
set near [list [expr {[$die xMax] - [$die dx] / 3.0 - 0.7 * $side}] [expr {[$die dy] / 2.0 - 0.7 * $side}] \
               [expr {[$die xMax] - [$die dx] / 3.0 + 0.7 * $side}] [expr {[$die dy] / 2.0 + 0.7 * $side}]]
proc is_near {box} {
  global near
  lassign $near x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

set low_layers {M1 M2 M3 M4}
set shapes {}
set supply_layers [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
        dict incr supply_layers $layers
      }
      foreach layer $layers {
        if {$layer in $low_layers && [is_near $box]} {
          lappend shapes "{\"net\": [quote [$net getName]], \"layer\": \"$layer\", \"box\": [box_json $box]}"
        }
      }
    }
  }
}

# Tcl has no wire shape iterator, so the wires are read path by path
set signal_layers [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      dict incr signal_layers $layer
      if {$layer in $low_layers && [is_near [$shape getBox]]} {
        lappend shapes "{\"net\": [quote [$net getName]], \"layer\": \"$layer\", \"box\": [box_json [$shape getBox]]}"
      }
    }
  }
}
lappend out "\"low_layer_shapes\": [list_json $shapes]"

proc counts_json {counts} {
  set items {}
  dict for {layer count} $counts {
    lappend items "\"$layer\": $count"
  }
  return "{[join $items {, }]}"
}
lappend out "\"supply_wires\": [counts_json $supply_layers]"
lappend out "\"signal_wires\": [counts_json $signal_layers]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "{\"name\": [quote [$bterm getName]], \"supply\": $supply,\
        \"layer\": [quote [[$box getTechLayer] getName]], \"box\": [box_json $box]}"
    }
  }
}
lappend out "\"pins\": [list_json $pins]"

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan_in port
# ----------------------------------------------------------------------------

# Scan inputs and output ports a net reaches through repair buffers and inverters
proc scan_reach {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [llength $seen] < 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $loads $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
lappend out "\"scan_flops\": $scan_flops"

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set problem ""
  set end ""
  while {$net ne "NULL"} {
    lassign [scan_reach $net] loads ports
    if {[llength $loads] == 0} {
      set end [join $ports " "]
      break
    }
    if {[llength $loads] > 1} {
      set problem "a scan net feeds [llength $loads] scan inputs"
      break
    }
    set inst [lindex $loads 0]
    if {[llength $flops] > $scan_flops} {
      set problem "the chain loops"
      break
    }
    lappend flops [quote [$inst getName]]
    set root [clock_root $inst]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains "{\"index\": $index, \"end\": [quote $end], \"problem\": [quote $problem],\
    \"clocks\": [list_json [lmap clock $clocks {quote $clock}]], \"flops\": [list_json $flops]}"
}
lappend out "\"chains\": [list_json $chains]"

set file [open $::env(BUILD)/1_synth.sync]
set synchronizers [split [string trim [read $file]] \n]
close $file
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  foreach prefix $synchronizers {
    if {[string first $prefix. [$inst getName]] == 0} {
      lappend members $inst
    }
  }
}
set groups {}
foreach unit [chain_units $members $synchronizers] {
  lappend groups [list_json [lmap inst $unit {quote [$inst getName]}]]
}
lappend out "\"synchronizers\": [list_json $groups]"

set file [open $::env(DUMP_JSON) w]
puts $file "{\n  [join $out ",\n  "]\n}"
close $file
puts "dump_floorplan: wrote $::env(DUMP_JSON)"
