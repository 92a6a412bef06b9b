set design dir_slice

# floorplan
set core_width 143.10
set core_height 228.96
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
set scan_arrival_step 12

# clock tree
set clock_root_buffer BUFx8_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_max_skew 30
set clock_gate_master ICGx1
set clock_gate_reach 10
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set sram_tap_reach 100
set sram_buffer_delay 40
set sram_tap_tries 20
set sram_clock_lead 25

# repair, in ps
set setup_margin 10
set hold_margin 3
set port_hold_margin 1

# routing
set min_clock_layer M3
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1}

# finishing
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}

# repair on the routed database, in ps
set eco_setup_margin 5
set eco_hold_margin 2
