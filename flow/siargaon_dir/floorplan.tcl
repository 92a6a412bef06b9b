source [file dirname [info script]]/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# outline
# Every size follows from the slice abstract. The slices sit on the 0.192 um step that the M4 and
# M6 tracks share, so their edge pins land on the top's tracks.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set slice [$db findMaster dir_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]

set west_x [snap $outer_gap $site_width]
set spine_x [expr {$west_x + $slice_width}]
set east_x [snap [expr {$spine_x + $spine_width}] $site_width]
set die_width [snap [expr {$east_x + $slice_width + $outer_gap}] $site_width]
set lower_y [snap $spine_end_margin $pin_step]
set upper_y [snap [expr {$lower_y + $slice_height + $slice_channel}] $pin_step]
set die_height [expr {ceil(($upper_y + $slice_height + $far_end_margin) / $row_height - 1e-6) * $row_height}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# slices
# Slices 0 and 1 stand east of the spine, 2 and 3 west of it mirrored, so every spine edge faces the spine.
foreach {name x y orient} [list \
  u_slice0 $east_x $lower_y R0 \
  u_slice1 $east_x $upper_y R0 \
  u_slice2 $west_x $lower_y MY \
  u_slice3 $west_x $upper_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# mesh pins
# Each mesh port takes the layer and height of the slice pin that it feeds, on the die edge beside it.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match mesh_s* $port]} continue
  set slice_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dir_slice"} { set slice_pin $iterm }
  }
  if {$slice_pin eq ""} { error "$port reaches no slice pin" }
  set box [$slice_pin getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [ord::dbu_to_microns [$layer getWidth]]
  if {[ord::dbu_to_microns [$box xMin]] < $die_width / 2} {
    set x [expr {$mesh_pin_length / 2}]
  } else {
    set x [expr {$die_width - $mesh_pin_length / 2}]
  }
  place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -pin_size [list $mesh_pin_length $width]
}

# spine end pins
# The adapter, the APB master and the test pins all meet the spine at its bottom end.
set spine_end_pins {}
foreach bterm [$block getBTerms] {
  if {![string match mesh_s* [$bterm getName]]} { lappend spine_end_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $spine_end_pins \
  -region bottom:[expr {$spine_x - $spine_end_span}]-[expr {$spine_x + $spine_width + $spine_end_span}]

# The M2 to M7 via stacks of the supply straps stand on the bottom row's rail, so pins there
# would be shorted to them: each M7 strap pair is kept clear of pins.
set m7_half_pair [expr {$m7_width + $m7_spacing / 2 + $strap_pin_clearance}]
set strap_clearances {}
foreach x [m7_pair_centres $block] {
  lappend strap_clearances -exclude bottom:[expr {$x - $m7_half_pair}]-[expr {$x + $m7_half_pair}]
}
place_pins -hor_layers {M4 M6} -ver_layers $spine_end_layers {*}$strap_clearances

# rows, keep-outs and taps
set halo_x [snap $macro_halo $site_width]
set halo_y [expr {2 * $row_height}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

puts [format "floorplan: die %.3f x %.3f um, slices at x %.3f and %.3f, y %.3f and %.3f, channel %.3f um" \
  $die_width $die_height $west_x $east_x $lower_y $upper_y [expr {$upper_y - $lower_y - $slice_height}]]

source $flow_dir/scan_swap.tcl

# die-to-die port registers
# Every register that a d2d_ input reaches, or that drives a d2d_ output, is held to the bottom rows
# of the spine, beside the adapter's pins. Left free, the lane registers followed the queues up the
# spine, and by a different distance with each slice view. The group is filled after the scan swap,
# because the swap replaces each flop with a new instance that belongs to no group.
set d2d_inputs [get_ports -filter "direction == input" d2d_*]
set d2d_outputs [get_ports -filter "direction == output" d2d_*]
set d2d_registers {}
foreach cell [concat [get_fanout -from $d2d_inputs -endpoints_only -only_cells] \
  [get_fanin -to $d2d_outputs -startpoints_only -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} continue
  if {[string match ${scan_master}_* [[$inst getMaster] getName]]} { lappend d2d_registers $inst }
}
set d2d_registers [lsort -unique $d2d_registers]
if {[llength $d2d_registers] == 0} { error "no register found behind the d2d_ ports" }

# The placer keeps every other cell out of a region, but the hold cells that repair puts in front of
# these registers join their group, and at ports this close to their pins they outnumber the
# registers. The registers therefore fill only their share of the region's rows.
set register_area 0.0
foreach inst $d2d_registers {
  set master [$inst getMaster]
  set register_area [expr {$register_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set d2d_rows [expr {int(ceil($register_area / ($d2d_register_share * ($east_x - $spine_x) * $row_height)))}]
set d2d_top [expr {$d2d_rows * $row_height}]
if {$d2d_top > $lower_y} { error "the d2d_ region reaches $d2d_top um, above the slices' lower edge at $lower_y um" }

set region [odb::dbRegion_create $block d2d_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $spine_x 0 $east_x $d2d_top] { ord::microns_to_dbu $value }]
set group [odb::dbGroup_create $region d2d_ports]
foreach inst $d2d_registers { $group addInst $inst }
puts [format "d2d_ports region: %d registers, %.1f um2, %d rows, %.3f x %.3f um" \
  [llength $d2d_registers] $register_area $d2d_rows [expr {$east_x - $spine_x}] $d2d_top]

report_design_area
write_db $::env(OUTPUT)
