set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
