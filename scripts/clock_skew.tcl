# ============================================================================
# clock_skew.tcl  Clock insertion and skew at register and SRAM pins
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(SKEW_DB)
read_libraries
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set_parasitics

# Clock wires are estimated on M5, as the clock tree stage builds them. A
# routed database needs its extracted SPEF, since a placement estimate of its
# wires could pass a tree that the routing has skewed.
set_wire_rc -clock -layer M5
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} elseif {$routed} {
  error "clock_skew: $::env(SKEW_DB) is routed, give its SPEF in SKEW_SPEF"
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

# Every register and SRAM of ame is clocked on the rising edge, so arrivals are
# rise arrivals against the edge at time zero that func.sdc gives both clocks.
# A falling-edge sink stops the script rather than being read against the
# wrong edge.
proc clock_entry {clock} {
  set falling [all_registers -clock_pins -fall_clock $clock]
  if {[llength $falling]} {
    error "clock_skew: [llength $falling] sinks of $clock use the falling edge"
  }
  set sinks 0
  set macro_sinks 0
  set bad {}
  set late_min  1e30
  set late_max  -1e30
  set early_min 1e30
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] ||
        abs($late) > 1e6 || abs($early) > 1e6} {
      lappend bad [get_full_name $pin]
      continue
    }
    incr sinks
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
      incr macro_sinks
    }
    if {$late < $late_min} {
      set late_min $late
      set earliest [get_full_name $pin]
    }
    if {$late > $late_max} {
      set late_max $late
      set latest [get_full_name $pin]
    }
    set early_min [expr {min($early_min, $early)}]
  }
  if {!$sinks} {
    return [format {{"clock": "%s", "sinks": 0, "unclocked": %d}} $clock [llength $bad]]
  }

  # Loads of the clock port's net; without a tree the port drives every gate
  set root_loads 0
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr root_loads
    }
  }

  format {{"clock": "%s", "sinks": %d, "macro_sinks": %d, "unclocked": %d, "root_loads": %d,\
 "insertion_min_ps": %.2f, "insertion_max_ps": %.2f, "skew_ps": %.2f, "early_insertion_min_ps": %.2f,\
 "earliest": "%s", "latest": "%s"}} \
    $clock $sinks $macro_sinks [llength $bad] $root_loads \
    $late_min $late_max [expr {$late_max - $late_min}] $early_min $earliest $latest
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set entries {}
foreach clock {clk hclk} {
  lappend entries [clock_entry $clock]
}

set file [open $::env(SKEW_JSON) w]
puts $file "{\n  \"database\": \"[file tail $::env(SKEW_DB)]\",\n  \"corner\": \"SS\",\n  \"clocks\": \["
puts $file "    [join $entries ",\n    "]\n  \]\n}"
close $file

report_clock_latency -clock [get_clocks {clk hclk}] -digits 1
report_clock_skew -setup -digits 1
puts "clock_skew: wrote $::env(SKEW_JSON)"
