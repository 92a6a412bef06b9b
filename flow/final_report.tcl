set from_db $::env(INPUT)
source [file dirname [info script]]/$::env(LEVEL)/open.tcl
set reports $::env(REPORTS)

# routed timing on the final extraction, with scan held off as in the functional mode
read_spef $::env(INPUT_SPEF)
read_port_budgets $::env(SDC)
report_design_area
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
