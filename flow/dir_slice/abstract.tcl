set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
