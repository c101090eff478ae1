# ============================================================================
# gate_enables.tcl  Logic depth and setup slack at clock gate enables
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

if {[info exists ::env(GATE_DB)] && $::env(GATE_DB) ne ""} {
  set db_file $::env(GATE_DB)
} else {
  set db_file /var/cache/ame-build/next/3_place.odb
}
read_db $db_file
read_libraries
read_constraints constraints/func.sdc
set_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Enable cones
# ----------------------------------------------------------------------------

# Buffers and inverters from repair are not counted as levels, so that a
# placed database and a netlist give the same depth for the same RTL.
proc is_buffer {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

# Longest chain of gates behind a pin, ending on a register, macro or port.
# Returns the depth and the start of the longest chain.
proc cone_depth {iterm} {
  global depth_of start_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list 0 unconnected]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list 0 [$net getName]]
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[info exists depth_of($name)]} {
    return [list $depth_of($name) $start_of($name)]
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [list 0 $name]
  }

  # A combinational loop would recurse forever, so a visit in progress stops it
  set depth_of($name) 0
  set start_of($name) loop
  set depth 0
  set start $name
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    lassign [cone_depth $input] input_depth input_start
    if {$input_depth >= $depth} {
      set depth $input_depth
      set start $input_start
    }
  }
  if {![is_buffer $master]} {
    incr depth
  }
  set depth_of($name) $depth
  set start_of($name) $start
  return [list $depth $start]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm ENA]
  lassign [cone_depth $enable] depth start
  set pin [get_pins [$inst getName]/ENA]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "gate_enables: no setup slack at [$inst getName]/ENA"
  }
  set clock [get_full_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
  lappend rows [list $slack $depth $clock [string map {\\ {}} [$inst getName]] [string map {\\ {}} $start]]
}
if {![llength $rows]} {
  error "gate_enables: no ICG instance in $db_file"
}

set rows [lsort -real -index 0 $rows]
puts "gate_enables: [llength $rows] clock gates in $db_file"
puts [format "%9s %6s %-5s  %-60s %s" slack_ps levels clock gate start]
foreach row $rows {
  lassign $row slack depth clock name start
  puts [format "%9.1f %6d %-5s  %-60s %s" $slack $depth $clock $name $start]
}

# With GATE_MAX_LEVELS set, a deeper enable on the core clock fails the run.
# The hclk gates have more than twice the period and are not held to it.
if {[info exists ::env(GATE_MAX_LEVELS)] && $::env(GATE_MAX_LEVELS) ne ""} {
  set deep {}
  foreach row $rows {
    lassign $row slack depth clock name
    if {$clock eq "clk" && $depth > $::env(GATE_MAX_LEVELS)} {
      lappend deep $name
    }
  }
  if {[llength $deep]} {
    error "gate_enables: [llength $deep] clk enables deeper than $::env(GATE_MAX_LEVELS) levels:\
      [join [lrange $deep 0 19] { }]"
  }
  puts "gate_enables: every clk enable within $::env(GATE_MAX_LEVELS) levels"
}
