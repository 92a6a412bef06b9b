source [file dirname [info script]]/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline was derived at the RTL freeze from 63% starting utilization at an aspect of 1.6, and is
# kept since, so that the top's floorplan stands. The netlist's area, with every flop counted at its
# scan twin's size, gives the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ${flop_master}_* [$master getName]]} {
    set master [$db findMaster [string map [list $flop_master $scan_master] [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
foreach length [list $core_width $core_height] step [list $site_width $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} { error "core side $length um is off the $step um grid" }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% used at start" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# macro rows
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]
set macro_master [$db findMaster fakeram_256x128]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set channel [expr {round($pin_channel * $dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]
set site_dbu [expr {round($site_width * $dbu)}]
set gap [expr {([$core dx] - 2 * $pair_width) / 3}]
set gap [expr {$gap - $gap % $site_dbu}]

# a pair is coarse FN, pin channel, fine N, so both pin edges face the channel
foreach {pairs y} [list $north_pairs [expr {$core_top - $macro_height}] $south_pairs $core_bottom] {
  set x [expr {$core_left + $gap}]
  foreach pair $pairs {
    foreach {kind orient offset} [list coarse MY 0 fine R0 [expr {$macro_width + $channel}]] {
      set name [dict get $macro_instances $kind$pair]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no macro $name" }
      # place_macro moves the macro to the nearest spot whose pins lie on their layer's tracks
      place_macro -macro_name $name -orientation $orient \
        -location [list [expr {double($x + $offset) / $dbu}] [expr {double($y) / $dbu}]]
      $inst setPlacementStatus FIRM
    }
    set x [expr {$x + $pair_width + $gap}]
  }
}

# rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins face the band between the macro rows
set band_bottom [expr {double($core_bottom + $macro_height) / $dbu + $macro_halo}]
set band_top [expr {double($core_top - $macro_height) / $dbu - $macro_halo}]
set spine_pins {}
foreach pattern $spine_ports { lappend spine_pins {*}[lmap term [$block getBTerms] {
  if {[string match $pattern [$term getName]]} { $term getName } else continue }] }
set outer_pins {}
foreach pattern $outer_ports { lappend outer_pins {*}[lmap term [$block getBTerms] {
  if {[string match $pattern [$term getName]]} { $term getName } else continue }] }
if {[llength $spine_pins] + [llength $outer_pins] != [llength [$block getBTerms]]} {
  error "ports left without an edge"
}

# the clock tree starts at the middle of the spine edge
place_pin -pin_name clk -layer [lindex $pin_layers 0] -force_to_die_boundary \
  -location [list 0 [expr {($band_bottom + $band_top) / 2}]] -pin_size {0.096 0.024}
set spine_pins [lsearch -all -inline -not -exact $spine_pins clk]
set_io_pin_constraint -pin_names $spine_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $outer_pins -region right:$band_bottom-$band_top
place_pins -hor_layers $pin_layers -ver_layers M5

source $flow_dir/scan_swap.tcl

report_design_area
write_db $::env(OUTPUT)
