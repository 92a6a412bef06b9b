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

# parasitics and timing of the routed slice, with scan held off as in the functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
report_design_area
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

write_db $::env(OUTPUT)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
