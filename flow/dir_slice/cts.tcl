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

source $flow_dir/clock_gates.tcl
detailed_placement

# clock wires on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# port budgets against the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets $::env(SDC)

source $flow_dir/clock_taps.tcl
set ungated_nets [ungated_tree_nets $clock_net]

# registers within a few gates ahead of an instance's data inputs
proc input_registers {inst} {
  set found [dict create]
  set front [list $inst]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[[$source getMaster] isSequential]} {
            dict set found [$source getName] $source
          } else {
            lappend next $source
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  dict values $found
}

# Each SRAM is tapped from the ungated tree net near it whose arrival, through the SRAM's own
# buffer, comes closest to $sram_clock_lead ps ahead of the median clock arrival of the registers
# that drive its inputs. On the nearest leaf net the SRAMs were clocked about 60 ps after those
# registers, and since the SRAM's view asks 50 ps of hold, every address, data and mask input took a
# chain of hold cells. The lead also gives the read path, the slice's longest, that much more time.
# The nets nearest in time by the buffer's usual delay are tried in turn, with their wire.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$sram_tap_reach * $dbu}]
foreach iterm $sram_clock_pins {
  set macro [[$iterm getInst] getName]
  set arrivals [lmap register [input_registers [$iterm getInst]] {
    get_property [get_pins [$register getName]/CLK] arrival_max_rise }]
  if {![llength $arrivals]} { error "$macro: no register drives its inputs" }
  set arrivals [lsort -real $arrivals]
  set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $sram_clock_lead}]
  lassign [$iterm getAvgXY] found x y

  set candidates [lrange [taps_in_time $ungated_nets $x $y $reach [expr {$target - $sram_buffer_delay}]] \
    0 [expr {$sram_tap_tries - 1}]]
  if {![llength $candidates]} { error "$macro: no ungated clock net within $sram_tap_reach um" }
  $iterm connect [lindex $candidates 0]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $macro/clk] \
    -buffer_name ${macro}_clock_buffer -net_name ${macro}_clock
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} { set buffer_input [[$term getInst] findITerm A] }
  }
  set best [tap_in_time $buffer_input $macro/clk $candidates $target]
  set arrival [get_property [get_pins $macro/clk] arrival_max_rise]
  puts [format "%s/clk on %s: %.1f ps, aimed at %.1f ps, %.1f ps before its input registers (median of %d)" \
    $macro [$best getName] $arrival $target $sram_clock_lead [llength $arrivals]]
}

source $flow_dir/scan_restitch.tcl

# port budgets against the tapped tree
# The SRAM taps load the leaf nets, so the register nearest the mean clock arrival is found again.
estimate_parasitics -placement
read_port_budgets $::env(SDC)

# Scan enable and test mode are left free here, so that hold repair also covers the shift paths,
# which the functional constraints would hold off.
unset_case_analysis [get_ports {scan_en test_mode}]
source [file dirname [info script]]/port_hold.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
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
