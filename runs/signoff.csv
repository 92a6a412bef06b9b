name,figure,value
dir_slice,bench_ack_to_cpl_cycles,4
dir_slice,bench_cycles,29849
dir_slice,bench_lookups_per_cycle,0.459
dir_slice,bench_req_to_inv_cycles,6
dir_slice,bench_window_end_ns,24983
dir_slice,bench_window_start_ns,16081
dir_slice,cell_area_um2,10445.3
dir_slice,core_area_um2,32764.2
dir_slice,die_area_um2,33572.5
dir_slice,excepted_endpoints,0
dir_slice,exceptions,4
dir_slice,hold_slack_ns,0.002081
dir_slice,period_ns,0.851
dir_slice,power_mw,76.8251
dir_slice,setup_slack_ns,0.020411
dir_slice,synth_cells,61702
dir_slice,timed_endpoints,51396
dir_slice,wire_length_um,755361
siargaon_dir,bench_completions_per_cycle,1.5984
siargaon_dir,bench_cycles,29043
siargaon_dir,bench_lookups_per_cycle,1.5982
siargaon_dir,bench_presetn_to_fresh_status_pclk,7
siargaon_dir,bench_top_ack_to_cpl_cycles,6
siargaon_dir,bench_top_ready_cycles,277
siargaon_dir,bench_top_req_to_cpl_cycles,12
siargaon_dir,bench_top_req_to_inv_cycles,9
siargaon_dir,bench_window_end_ns,24443.3
siargaon_dir,bench_window_start_ns,13793.9
siargaon_dir,cell_area_um2,2543.23
siargaon_dir,core_area_um2,163263
siargaon_dir,die_area_um2,163263
siargaon_dir,excepted_endpoints,428
siargaon_dir,exceptions,16
siargaon_dir,hold_slack_ns,0.004372
siargaon_dir,max_delays_ns,0.851
siargaon_dir,period_ns,0.851
siargaon_dir,power_mw,312.751
siargaon_dir,setup_slack_ns,0.100967
siargaon_dir,synth_cells,10043
siargaon_dir,timed_endpoints,18490
siargaon_dir,wire_length_um,206221
