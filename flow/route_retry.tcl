# ============================================================================
# route_retry.tcl  Pins named by the detailed router's DRT-1231 stops
# ============================================================================

# The router can stop in pin access with DRT-1231 on pins of nets that an
# ECO did not touch. Each such line of its log names one pin, in one of two
# forms. A DRT-1231 line in neither form is an error, so that a changed
# message stops the stage instead of passing unread.
proc access_failures {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match {*DRT-1231*} $line]} continue

    # The script's own stop repeats the message id without the pin
    if {[regexp {^Error: \S+, \d+ DRT-1231\s*$} $line]} continue
    if {[regexp {Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {No access point for (\S+)/(\S+)} $line -> inst term]} {
      lappend pins $inst/$term
    } else {
      error "route_retry: unread DRT-1231 line: $line"
    }
  }
  return [lsort -unique $pins]
}
