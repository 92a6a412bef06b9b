set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# The SRAMs leave the tree while it is built. Balanced as sinks of their own, they were clocked
# well ahead of the flops around them, so each joins the register tree afterwards instead.
set clock_net [$block findNet clk]
set sram_clock_pins {}
foreach {kind name} $macro_instances {
  set iterm [[$block findInst $name] findITerm clk]
  if {[$iterm getNet] ne $clock_net} { error "$name: clock pin is not on clk" }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}

# clock wires on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# each SRAM on the leaf net of the nearest register that no clock gate drives
proc reaches_port_ungated {net} {
  global clock_net
  while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]
    if {[llength $inputs] != 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 1
}

proc nearest_leaf_net {iterm} {
  global block
  set location [$iterm getAvgXY]
  set x [lindex $location 1]
  set y [lindex $location 2]
  set ungated [dict create]
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst isBlock] || ![[$inst getMaster] isSequential]} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $ungated $net]} { dict set ungated $net [reaches_port_ungated $net] }
    if {![dict get $ungated $net]} continue
    set origin [$inst getLocation]
    set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register tree net near [[$iterm getInst] getName]" }
  return $best
}

# A buffer of its own keeps the SRAM's clock pin off the leaf net, whose slew it would spoil.
foreach iterm $sram_clock_pins {
  set net [nearest_leaf_net $iterm]
  $iterm connect $net
  set macro [[$iterm getInst] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $macro/clk] \
    -buffer_name ${macro}_clock_buffer -net_name ${macro}_clock
  puts "$macro/clk on [$net getName], ungated, through its own buffer"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable and test mode are left free here, so that hold repair also covers the shift paths,
# which the functional constraints would hold off.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
write_db $::env(OUTPUT)
