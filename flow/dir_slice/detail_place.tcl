set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

source $flow_dir/port_buffers.tcl

# the scan enable tree, like every other net, drives at most 64 pins a net
set_max_fanout 64 [current_design]

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
write_db $::env(OUTPUT)
write_def $::env(OUTPUT_DEF)
