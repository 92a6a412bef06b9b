set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

# routing resources
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

global_route -congestion_report_file $reports/congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# port budgets on the routed clock wires
read_port_budgets $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source [file dirname [info script]]/port_hold.tcl

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
write_db $::env(OUTPUT)
