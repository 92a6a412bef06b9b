set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_antennas -report_file $reports/antenna.rpt
write_db $::env(OUTPUT)
write_def $::env(OUTPUT_DEF)
