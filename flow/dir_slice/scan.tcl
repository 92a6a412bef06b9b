set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
source $flow_dir/scan_stitch.tcl
write_db $::env(OUTPUT)
