# clock tree nets from a root through buffers, none behind a clock gate
proc ungated_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $nets
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0.0
}

proc net_distance {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set best [expr {min($best, abs($inst_x - $x) + abs($inst_y - $y))}]
  }
  return $best
}

# nets within reach of a point, nearest in time first
proc taps_in_time {nets x y reach target} {
  set ranked {}
  foreach net $nets {
    if {[net_distance $net $x $y] > $reach} continue
    lappend ranked [list $net [expr {abs([net_arrival $net] - $target)}]]
  }
  lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }
}

# Hangs a pin on each candidate net in turn, with its wire, and leaves it on the one that brings
# the clock at the timed pin nearest the target.
proc tap_in_time {iterm timed_pin candidates target} {
  set best ""
  set best_gap 1e30
  foreach net $candidates {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set gap [expr {abs([get_property [get_pins $timed_pin] arrival_max_rise] - $target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  return $best
}
