set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

# port buffers
# Every port gets one buffer, held fixed so that repair neither removes nor doubles it. A mesh port
# therefore passes exactly one top cell on its way to its slice. Ports under case analysis are left
# out by buffer_ports and get theirs by hand. The scan ports are buffered here, after the stitch,
# because they reach no register before it.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"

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
