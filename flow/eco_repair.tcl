# The timer takes the routed wires' parasitics from their extraction by sign-off's rules. Changed
# nets are routed again around the rest.
read_spef $::env(INPUT_SPEF)
read_port_budgets $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source $flow_dir/$design/port_hold.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin $eco_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_antennas -report_file $reports/eco_antenna.rpt
