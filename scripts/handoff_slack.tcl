source [file dirname [file normalize [info script]]]/read_routed.tcl

set sdc $::env(SDC)
set output $::env(OUTPUT)
if {![file readable $sdc]} { stop "no constraints $sdc" }

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst setup and hold slack through every port, empty where no path is timed
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  format %.4f $value
}

set file [open $output w]
puts $file "port,direction,setup,hold"
set ports [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] { list [get_full_name $port] $port }]]
foreach pair $ports {
  lassign $pair name port
  puts $file "$name,[get_property $port direction],[slack $port max],[slack $port min]"
}
close $file
if {![llength $ports]} { stop "$design has no ports" }
puts "CHECK pass: $output lists [llength $ports] ports"
