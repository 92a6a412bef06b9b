set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/asap7.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set extracted [expr {$::env(PARASITICS) eq "extracted"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $reports
set summary [open $reports/summary.txt w]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} { puts "CHECK pass: $text" } else { puts "FAIL: $text"; incr failures }
}

proc stop {text} {
  puts "FAIL: $text"
  exit 1
}

proc figure {name value} {
  global summary
  if {$value eq ""} { set value none }
  puts $summary "$name $value"
  puts "$name $value"
}

# ps with one decimal, or none for an unconstrained pin
proc ps {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} { return "" }
  format %.1f $value
}

# leaf pins and ports of the whole net through a pin, across the hierarchy
proc leaves {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
  if {$net eq "NULL"} { return {} }
  set found {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} { lappend found [$iterator next] }
  $iterator finish
  return $found
}

proc loads {pin} {
  llength [lsearch -all -inline -exact -not [leaves $pin] $pin]
}

proc worst_to {cells side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -to $cells -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  ps $worst
}

figure mode $mode
figure corner $corner
figure parasitics $::env(PARASITICS)

# libraries and both levels
foreach lib [concat $libs($corner) $macro_libs] { read_liberty $lib }
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file readable $netlist]} { stop "no netlist $netlist" }
  read_verilog $netlist
}
link_design siargaon_dir

# an instance that found no module is an empty box and would time as nothing
foreach slice $slices {
  set cells [llength [get_cells -quiet $slice/*]]
  if {$cells < 1000} { stop "$slice holds $cells cells, so dir_slice is not linked from its netlist" }
  figure cells_$slice $cells
}

# A cell without a Liberty view is an empty box and breaks its paths. Only the physical cells
# (fill, decap and taps) may be one.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(DECAP|FILLER|TAPCELL)} $master]} { dict incr boxes $master }
}
if {[dict size $boxes]} { stop "cells without a Liberty view: $boxes" }

# parasitics of the top and of each slice instance
if {$extracted} {
  foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    if {![file readable $spef]} { stop "no parasitics file $spef" }
  }
  read_spef $::env(TOP_SPEF)
  foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }
} else {
  result 0 "parasitics read: none, so this run is for development only"
}

# constraints
# Both levels carry built clock trees once routed. The top's constraints place their port budgets
# against the mean clock arrival only when told that the tree is built.
# In the layout tool's timer the output budgets are given again as sign-off reads them (see the
# flow's port budgets); OpenROAD's own timer reads them as sign-off does.
if {$extracted && [info commands ::sta::set_input_delay_cmd] eq ""} {
  source $flow_dir/port_budgets.tcl
  read_port_budgets $::env(SDC)
} else {
  if {$extracted} { set ::clock_tree_built 1 }
  read_sdc $::env(SDC)
  if {$extracted} { set_propagated_clock [all_clocks] }
}

# The top's constraints see each slice as a black box and so derate no macro. The SRAM has a
# typical view only, so it gets the slice's own 10% here.
set macros [get_lib_cells */fakeram_256x128]
if {![llength $macros]} { stop "no fakeram_256x128 library cell to derate" }
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# mean late clock arrival at the rising-edge registers of each instance and of the top
if {$extracted} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set group top
    regexp {^(u_slice\d)/} [get_full_name $pin] -> group
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
  }
  dict for {group times} $arrivals {
    figure clock_arrival_$group [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

# annotation
# A driver whose net reaches no load has no wire to extract, so only drivers with loads count.
if {$extracted} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set file [open $reports/annotation.rpt]
  set lines [split [read $file] "\n"]
  close $file
  set missing [open $reports/unannotated.txt w]
  set kind ""
  foreach kind_name {unannotated partial} { set count($kind_name) 0; set found($kind_name) "" }
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found(unannotated)]} { set kind unannotated; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> found(partial)]} { set kind partial; continue }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$kind eq ""} { stop "annotation report line not understood: $line" }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { stop "annotation report names no pin: $name" }
    if {[loads $pin]} {
      incr count($kind)
      puts $missing "$kind $name"
    }
  }
  close $missing
  if {$found(unannotated) eq "" || $found(partial) eq ""} {
    stop "annotation report not understood, see $reports/annotation.rpt"
  }
  figure unannotated_drivers $count(unannotated)
  figure partially_unannotated_drivers $count(partial)
  figure dangling_drivers_without_parasitics [expr {$found(unannotated) + $found(partial) - $count(unannotated) - $count(partial)}]
  result [expr {$count(unannotated) == 0 && $count(partial) == 0}] \
    "drivers with loads but without parasitics: $count(unannotated), in part: $count(partial)"
}

# slack
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
figure setup_wns [ps $setup_wns]
figure setup_tns [ps [total_negative_slack -max]]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_wns [ps $hold_wns]
figure hold_tns [ps [total_negative_slack -min]]
figure hold_violations [sta::endpoint_violation_count min]
result [expr {$setup_wns >= 0}] "setup worst slack [ps $setup_wns] ps"
result [expr {$hold_wns >= 0}] "hold worst slack [ps $hold_wns] ps"

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/hold_paths.rpt

# failing endpoints, one line each
set violators [open $reports/violators.txt w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    puts $violators "[expr {$side eq "max" ? "setup" : "hold"}] [get_full_name [get_property $end endpoint]] [ps [get_property $end slack]]"
  }
}
close $violators

# unconstrained endpoints
# The layout tool also lists top input ports that drive nothing, which end no path, and register
# inputs that a set_max_delay bounds (the reset synchronizers' first stages), so those are counted
# apart.
check_setup -verbose > $reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set file [open $reports/unconstrained.rpt]
set lines [split [read $file] "\n"]
close $file
set listed ""
set unconstrained {}
set dangling {}
set bounded {}
foreach line $lines {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> listed]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {$listed eq "" || ![string match "  *" $line]} { stop "unconstrained endpoint report line not understood: $line" }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne "" && [$pin is_top_level_port] && [get_property $pin direction] eq "input" && ![loads $pin]} {
    lappend dangling $name
  } elseif {$pin ne "NULL" && $pin ne "" && [string is double -strict [set slack [get_property $pin slack_max]]] && abs($slack) < 1e6} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
set counted [expr {[llength $unconstrained] + [llength $dangling] + [llength $bounded]}]
if {$listed ne "" && $listed != $counted} {
  stop "unconstrained endpoint report counts $listed but lists $counted"
}
figure max_delay_endpoints_listed_as_unconstrained [llength $bounded]
figure unconstrained_endpoints [llength $unconstrained]
figure unloaded_inputs_listed_as_endpoints [llength $dangling]
result [expr {[llength $unconstrained] == 0}] "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 3]"

# slew, capacitance and fanout, reported only
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
figure max_slew_violations [sta::max_slew_violation_count]
figure max_capacitance_violations [sta::max_capacitance_violation_count]
figure max_fanout_violations [sta::max_fanout_violation_count]

# slack through each slice pin
# A hierarchical pin has no timing node of its own. Every path through an input pin ends at a leaf
# load inside the instance, and every path through an output pin at a load outside it, so the
# worst of those loads is the slack through the pin.
set ports [open $reports/ports.csv w]
puts $ports "instance,pin,direction,setup,hold"
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    set loads {}
    foreach leaf [leaves $pin] {
      set port [$leaf is_top_level_port]
      if {([get_property $leaf direction] eq "output") != $port} continue
      set inside [string match "$slice/*" [get_full_name $leaf]]
      if {$inside == ($direction eq "input")} { lappend loads $leaf }
    }
    set setup ""
    set hold ""
    if {[llength [lsearch -all -inline [lmap load $loads { sta::is_clock $load }] 1]]} {
      set direction clock
      set loads {}
    }
    foreach load $loads {
      set slack [get_property $load slack_max]
      if {[string is double -strict $slack] && ($setup eq "" || $slack < $setup)} { set setup $slack }
      set slack [get_property $load slack_min]
      if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} { set hold $slack }
    }
    puts $ports "$slice,[string range $name [string length $slice/] end],$direction,[ps $setup],[ps $hold]"
  }
}
close $ports

# worst endpoint inside each slice instance, and in the top's own logic and output ports
foreach slice $slices {
  set cells [get_cells $slice/*]
  figure setup_wns_$slice [worst_to $cells max]
  figure hold_wns_$slice [worst_to $cells min]
}
set own {}
foreach cell [get_cells *] { if {[get_full_name $cell] ni $slices} { lappend own $cell } }
figure setup_wns_top [worst_to [concat $own [all_outputs]] max]
figure hold_wns_top [worst_to [concat $own [all_outputs]] min]

close $summary
exit [expr {$failures > 0}]
