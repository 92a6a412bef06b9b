set design dir_slice

# floorplan
set start_utilization 0.63
set aspect_ratio 1.6
set core_margin 1.08
set pin_channel 12.0
set macro_halo 1.08
set tap_distance 25
set north_pairs {0 1}
set south_pairs {2 3}

# coarse macro i and fine macro i hold ways 2i and 2i+1
set macro_instances {
  coarse0 u_lookup.u_coarse0.u_ram
  coarse1 u_lookup.u_coarse1.u_ram
  coarse2 u_lookup.u_coarse2.u_ram
  coarse3 u_lookup.u_coarse3.u_ram
  fine0 u_lookup.u_fine0.u_ram
  fine1 u_lookup.u_fine1.u_ram
  fine2 u_lookup.u_fine2.u_ram
  fine3 u_lookup.u_fine3.u_ram
}

# pins
set pin_layers {M4 M6}
set spine_ports {req_* cpl_* cfg_* err_* scan_* test_mode clk rst_n}
set outer_ports {inv_* ack_*}

# layers
set min_signal_layer M2
set max_signal_layer M6

# placement
set place_density 0.60

# scan
set scan_groups {clk {0 1 2 3 4 5 6 7}}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stage {*_sync_reg[0]* *sync0*}
