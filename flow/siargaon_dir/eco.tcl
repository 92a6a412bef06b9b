set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

source $flow_dir/eco_repair.tcl
write_db $::env(OUTPUT)
