# ============================================================================
# route_retry_check.tcl  Pins that the ECO reads from a router log
# ============================================================================

# tclsh scripts/route_retry_check.tcl LOG prints one line for each pin that
# the ECO stage would take from LOG's DRT-1231 lines, and fails with the
# reader's message on a line that it cannot read.

source [file join [file dirname [info script]] .. flow route_retry.tcl]

set file [open [lindex $argv 0]]
set text [read $file]
close $file
if {[catch {access_failures $text} pins]} {
  puts "route_retry_check: $pins"
  exit 1
}
foreach pin $pins {
  puts "pin $pin"
}
