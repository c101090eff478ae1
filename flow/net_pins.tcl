# ============================================================================
# net_pins.tcl  Pins of each signal net, for the ECO stage
# ============================================================================

# A net keeps its wires unless a pin on it was added, removed, resized or
# moved, so only those nets are routed again. A Vt swap keeps the cell's
# footprint and pins, so the flavour is left out of the master's name.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
        $footprint [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

