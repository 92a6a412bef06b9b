# The hold cells are freed for hold repair alone. The platform bars them with its other weak cells,
# and as ordinary buffers they would be too slow for ports, long wires and rebuffering.
# Setup keeps its margin: the hold cells are slow at SS, and a port path that took one lost 40 ps.
proc repair_hold {hold_margin setup_margin} {
  unset_dont_use $::hold_cells
  hold_repair $hold_margin $setup_margin
  set_dont_use $::hold_cells
}

proc hold_repair {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
