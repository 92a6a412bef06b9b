set design siargaon_dir

# floorplan
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set outer_gap 5.0
set spine_width 30.0
set slice_channel 12.0
set spine_end_margin 15.12
set far_end_margin 4.86
set pin_step 0.192
set queue_height 110.0
set spine_end_span 45.0
set mesh_pin_length 0.4
set macro_halo 1.08
set tap_distance 25

# pins
set spine_end_layers {M3 M5}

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
