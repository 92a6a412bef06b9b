set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

# setup slack in ps that power recovery leaves on every path, tried in turn
set eco_recover_margins {20 25 30}
source $flow_dir/eco_repair.tcl
write_db $::env(OUTPUT)
