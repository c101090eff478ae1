# ============================================================================
# scan_netlist.tcl  Netlist and traced scan chains of a database
# ============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, with the number of inverters passed on the way to each. Functional
# loads also pass inverters and buffers, but end on no SI pin or scan port.
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] $inversions
      } elseif {[regexp {^INV} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      }
    }
  }
  return $loads
}

# Length and inversion parity from scan_in[index] to scan_out[index]. Each SDF
# flop inverts, since its QN is taken.
proc trace_chain {index flop_count} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_netlist: chain $index has [llength $loads] scan loads after $length flops"
    }
    lassign [lindex $loads 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        error "scan_netlist: chain $index ends on $target"
      }
      return [list $length [expr {$inversions % 2}]]
    }
    incr length
    incr inversions
    if {$length > $flop_count} {
      error "scan_netlist: chain $index loops"
    }
    set net [[$target findITerm QN] getNet]
  }
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr flop_count
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir $::env(SCAN_OUT)
set file [open $::env(SCAN_OUT)/chains.hex w]
set total 0
for {set index 0} {$index < 16} {incr index} {
  lassign [trace_chain $index $flop_count] length parity
  puts $file [format %08x [expr {2 * $length + $parity}]]
  puts [format "scan_netlist: chain %2d %5d flops, parity %d" $index $length $parity]
  incr total $length
}
close $file
if {$total != $flop_count} {
  error "scan_netlist: chains hold $total of $flop_count scan flops"
}

# Taps, fillers and other cells without a signal pin have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set signal 1
      }
    }
    if {!$signal && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_OUT)/ame_scan.v
puts "scan_netlist: $flop_count scan flops, netlist $::env(SCAN_OUT)/ame_scan.v"
