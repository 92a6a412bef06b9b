set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl

global_placement -density $place_density -timing_driven
estimate_parasitics -placement
report_design_area
write_db $::env(OUTPUT)
