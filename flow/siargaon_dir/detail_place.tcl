set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

# port buffers
# A mesh port passes exactly one top cell on its way to its slice. The scan ports are buffered here,
# after the stitch, because they reach no register before it.
source $flow_dir/port_buffers.tcl

# the scan enable tree, like every other net, drives at most 64 pins a net
set_max_fanout 64 [current_design]

# repair
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Setup repair leaves some spine-long wires over the slew limit, so the limits are repaired once more.
repair_design -case_ports
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {clk pclk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup_$clock.rpt
}
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
write_db $::env(OUTPUT)
write_def $::env(OUTPUT_DEF)
