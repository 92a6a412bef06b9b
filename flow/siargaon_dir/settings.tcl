set design siargaon_dir

# floorplan
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set outer_gap 5.0
set spine_width 30.0
set slice_channel 12.0
set spine_end_margin 15.12
set far_end_margin 4.86
set pin_step 0.192
set d2d_register_share 0.3
set spine_end_span 45.0
set mesh_pin_length 0.4
set macro_halo 1.08
set tap_distance 25

# pins
set spine_end_layers {M3 M5}
set strap_pin_clearance 0.3

# supply grid
set m7_width 0.544
set m7_spacing 0.6
set m7_pitch 10.8
set m8_width 1.5
set m8_spacing 1.0
set m9_width 2.0
set m9_spacing 1.2
set bump_pitch 40.0
set bump_pad 16.0
set bump_first_row 20.0

# layers
set min_signal_layer M2
set max_signal_layer M7

# placement
set place_density 0.60

# scan
set scan_groups {clk {8 9 10 11} pclk {12}}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stage {*.first_stage*}
set scan_arrival_step 20
set scan_head_earliest 1

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster_size 24
# The tree builder keeps about 20 to 40 ps of its skew limit back for what cells, legalizing and
# routing add. At 30 ps that reserve took the whole limit and the u_router port registers clocked
# 43 to 46 ps after the port registers' mean (sign-off clocks check, run 07). At 50 ps, with the
# grid of run 08, the tree's own skew reached 47 ps and the registers lay 110 ps apart, the router
# registers 45 ps before the mean at SS and 60 ps after it at FF, and the die-to-die inputs into
# u_router missed setup by up to 46 ps. At 35 ps the tree's own skew is 41 ps, the registers lie
# 95 ps apart, and those inputs meet setup with 53 ps to spare.
set clock_max_skew 35

# repair, in ps
set setup_margin 50
set hold_margin 3
set port_hold_margin 1
set port_hold_extra 50
set mesh_input_hold_extra 10

# routing
set min_clock_layer M3
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}

# finishing
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}

# repair on the routed database, in ps
set eco_setup_margin 40
set eco_hold_margin 3
