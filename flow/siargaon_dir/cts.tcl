set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

# A slice's mesh output passes exactly one top cell, its port buffer, on its way to its port. Hold
# repair, which counts from the top registers' mean clock, padded some of these paths with eight
# buffers. The mesh inputs (acknowledgments and invalidation credits) stay free, so that hold repair
# pads the few whose port-to-pin delay is shorter than the slice view's hold time.
set block [ord::get_db_block]
set mesh_nets 0
foreach slice $slice_instances {
  foreach iterm [[$block findInst $slice] getITerms] {
    if {![string match {inv_*} [[$iterm getMTerm] getName]] && ![string match {ack_*} [[$iterm getMTerm] getName]]} continue
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach neighbour [$net getITerms] {
      set inst [$neighbour getInst]
      if {$inst eq [$iterm getInst]} continue
      foreach far [$inst getITerms] {
        set far_net [$far getNet]
        if {$far_net eq "NULL" || [$far_net isSpecial] || [$far_net getSigType] in {POWER GROUND}} continue
        if {[$far_net getBTermCount] > 0} { $far_net setDoNotTouch 1 }
      }
    }
    $net setDoNotTouch 1
    incr mesh_nets
  }
}
puts "mesh nets held as they are: $mesh_nets"
foreach supply {VDD VSS} {
  if {[[$block findNet $supply] isDoNotTouch]} { error "supply net $supply is held; global_connect would skip it" }
}

# The slice views carry the slices' own insertion delay, which the tree builder takes into account:
# each slice clock pin is reached earlier than the top registers by that delay.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# The nets into the slice clock pins take the default rule. Each pin lies on a row's supply rail,
# where the via stacks of the spine's straps leave a wide clock wire no track, and the router then
# went round by the die edge to reach the pin.
foreach slice $slice_instances {
  set net [[[$block findInst $slice] findITerm clk] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "default rule on [$net getName] into $slice"
    $net setNonDefaultRule NULL
  }
}

# port budgets against the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets $::env(SDC)

# Scan enable and test mode are left free here, so that hold repair also covers the shift paths,
# which the functional constraints would hold off.
unset_case_analysis [get_ports {scan_en test_mode}]
source [file dirname [info script]]/port_hold.tcl

estimate_parasitics -placement
source $flow_dir/scan_restitch.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency -include_internal_latency -clock clk

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
write_db $::env(OUTPUT)
