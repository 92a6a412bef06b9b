set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# fill
# The fill cells take their supplies by the same rules as the grid stage, given again here.
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
