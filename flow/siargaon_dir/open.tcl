set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/asap7.tcl
source $flow_dir/siargaon_dir/settings.tcl

if {[info exists from_db]} {
  read_db $from_db
} else {
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] { read_lef -library $lef }
}
# one corner, or several for the stages that repair hold, each with the slice view of its corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  set views [file dirname $::env(SLICE_LIB)]
  foreach corner $corners {
    set slice_lib $views/dir_slice_[string tolower $corner].lib
    foreach lib [concat $libs($corner) [list $slice_lib]] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat $libs($corners) [list $::env(SLICE_LIB)]] { read_liberty $lib }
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

# M7 strap pairs
# The analysis feeds each slice's current into its M6 pins on the slice's centre line, so a pair
# stands on that line in every slice, at a pitch fitted between the slices' centre lines. The outer
# strips hold the mesh buffers on rails of their own and get one pair each.
proc m7_pair_centres {block} {
  global slice_instances m7_width m7_spacing m7_pitch
  set lines {}
  set lefts {}
  set rights {}
  foreach name $slice_instances {
    set box [[$block findInst $name] getBBox]
    lappend lines [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
  }
  set lines [lsort -integer -unique $lines]
  set west_edge [tcl::mathfunc::min {*}$lefts]
  set east_edge [tcl::mathfunc::max {*}$rights]
  set first [lindex $lines 0]
  set span [expr {double([lindex $lines end] - $first)}]
  set pitch [expr {round($span / max(1, round($span / [ord::microns_to_dbu $m7_pitch])))}]
  set half [ord::microns_to_dbu [expr {$m7_width + $m7_spacing / 2}]]

  set die [$block getDieArea]
  set centres [list [expr {([$die xMin] + $west_edge) / 2}]]
  for {set x [expr {$first - ($first - $west_edge - $half) / $pitch * $pitch}]} {$x + $half <= $east_edge} {incr x $pitch} {
    lappend centres $x
  }
  lappend centres [expr {($east_edge + [$die xMax]) / 2}]
  lmap x $centres { ord::dbu_to_microns $x }
}
