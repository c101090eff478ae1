# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace crashes on this kit, so each flop is rebuilt as its scan twin
# under the same name. SDFH has QN only and the same function with SE low.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "swap_scan_flops: no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFFASR|DHL|DLL)} $master]} {
      error "swap_scan_flops: [$inst getName] ($master) has no scan twin"
    }
    if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} continue

    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops swapped"
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock_root: no clock port found behind [$inst getName]"
}

# The flop whose output reaches this flop's D through buffers and inverters
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return $source
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units of a chain: single flops, and the flops of one synchronizer in stage
# order, which stay together so that a first stage feeds only its own second
# stage and never ends a chain.
proc chain_units {flops synchronizers} {
  set groups {}
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    set owner ""
    foreach prefix $synchronizers {
      if {[string first $prefix. $name] == 0} {
        set owner $prefix
        break
      }
    }
    if {$owner eq ""} {
      lappend units [list $inst]
    } else {
      dict lappend groups $owner $inst
    }
  }
  dict for {owner members} $groups {
    set ordered {}
    set remaining $members
    while {[llength $remaining]} {
      set next ""
      foreach inst $remaining {
        set source [data_source $inst]
        if {$source eq "NULL" || [lsearch -exact $remaining $source] < 0} {
          set next $inst
          break
        }
      }
      if {$next eq ""} {
        set next [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $remaining] 0]
      }
      lappend ordered $next
      set remaining [lsearch -all -inline -not -exact $remaining $next]
    }
    lappend units $ordered
  }
  return $units
}

# Split units into strips of equal flop count by x. Each chain runs south
# along the west half of its strip and back north along the east half, so
# that both of its ends lie near the scan pins on the north edge.
proc order_chains {units count} {
  set placed {}
  set total 0
  foreach unit $units {
    lassign [center_of [lindex $unit 0]] x y
    lappend placed [list $x $y $unit]
    incr total [llength $unit]
  }
  set placed [lsort -integer -index 0 $placed]
  set chains {}
  set taken 0
  set index 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {($chain + 1) * $total / $count}]
    set strip {}
    while {$index < [llength $placed] && $taken < $target} {
      set item [lindex $placed $index]
      lappend strip $item
      incr taken [llength [lindex $item 2]]
      incr index
    }
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $strip $half end]]
    set flops {}
    foreach item [concat $south $north] {
      lappend flops {*}[lindex $item 2]
    }
    lappend chains $flops
  }
  return $chains
}

proc output_net {inst pin index} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_net_$index]
    $iterm connect $net
  }
  return $net
}

# Free a port from its tie or buffer, removing what then drives nothing
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} break
    set driver [driver_of $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_chain {chain flops buffer_master} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "stitch_chain: no scan_in or scan_out port for chain $chain"
  }

  set previous [$scan_in getNet]
  set index 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN ${chain}_[incr index]]
  }

  release_port $scan_out
  set net [odb::dbNet_create $block scan_out\[$chain\]]
  $scan_out connect $net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {sync_file clk_chains hclk_chains buffer_master} {
  set file [open $sync_file]
  set synchronizers [split [string trim [read $file]] \n]
  close $file

  set domains [dict create clk {} hclk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
      error "stitch_scan_chains: [$inst getName] is clocked by $root"
    }
    dict lappend domains $root $inst
  }

  set master [[ord::get_db] findMaster $buffer_master]
  set chain 0
  foreach {clock count} [list clk $clk_chains hclk $hclk_chains] {
    set units [chain_units [dict get $domains $clock] $synchronizers]
    foreach flops [order_chains $units $count] {
      if {![llength $flops]} {
        error "stitch_scan_chains: chain $chain on $clock is empty"
      }
      stitch_chain $chain $flops $master
      puts [format "stitch_scan_chains: chain %2d on %-4s %5d flops" $chain $clock [llength $flops]]
      incr chain
    }
  }
}
