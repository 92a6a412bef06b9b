# laypnr pads hold ends that already meet the margin, for coupling and variation that the margin
# and the hold uncertainty cover here. -hold_missed_only keeps it to the ends below the margin.
proc hold_repair {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
