set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/asap7.tcl
source $flow_dir/dir_slice/settings.tcl

if {[info exists from_db]} {
  read_db $from_db
} else {
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef -library $lef }
}
# one corner, or several for the stages that repair hold
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $libs($corner) $macro_libs] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat $libs($corners) $macro_libs] { read_liberty $lib }
}
if {![info exists from_db]} {
  read_verilog $::env(NETLIST)
  link_design $design
}

read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells
source $flow_dir/repair_hold.tcl
source $flow_dir/port_budgets.tcl
if {[info exists from_db]} { set_routing_layers -signal $min_signal_layer-$max_signal_layer }
