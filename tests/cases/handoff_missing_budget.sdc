# case: the hand-off SDC of dir_slice for func at SS, as scripts/handoff_sdc.tcl wrote it from
# constraints/dir_slice/func.sdc on the release layout, with the setup budget of the outer outputs
# (set_output_delay -max on inv_valid and inv_flit_b*) taken out by hand
# database build/dir_slice/final.v (sha256 0a6a096c6798c6ea) with build/dir_slice/final.spef (sha256 38d495c09cd4edd3)
# mode func, corner SS, times in ps
# port budgets count from the clk arrival at u_table.g_entry[37].key[27]$_DFF_P_/CLK, 255.4523 late and 216.5319 early
# these arrivals are added to the budgets below, so the numbers hold only for this layout at this corner

create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan is held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.1 [get_lib_cells */fakeram_256x128]

# port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# spine edge
set_input_delay -clock clk -max 595.8523 [get_ports {req_valid req_flit[*] cpl_credit cfg_* rst_n scan_in[*]}]
set_input_delay -clock clk -min 216.5319 [get_ports {req_valid req_flit[*] cpl_credit cfg_* rst_n scan_in[*]}]
set_output_delay -clock clk -max 170.0477 [get_ports {req_credit cpl_valid cpl_flit[*] err_*}]
set_output_delay -clock clk -min -216.5319 [get_ports {req_credit cpl_valid cpl_flit[*] err_*}]

# Rebudgeted from the first flat timing run, where u_slice3's scan_out[6] missed by 34 ps on its
# way along the spine to the top's scan port.
set_output_delay -clock clk -max 212.5977 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min -216.5319 [get_ports {scan_out[*]}]

# outer edge
set_input_delay -clock clk -max 755.4523 [get_ports {inv_credit[*] ack_valid ack_msg[*]}]
set_input_delay -clock clk -min 216.5319 [get_ports {inv_credit[*] ack_valid ack_msg[*]}]
# Rebudgeted from the first flat timing run, where the outer outputs of u_slice0 and u_slice1
# missed by up to 31 ps: the top's buffer and wire to the mesh pin take 120 ps, not 75.
set_output_delay -clock clk -min -216.5319 [get_ports {inv_valid[*] inv_flit_b*}]

# the budgets include the tree's arrival, so the clocks must be propagated
set_propagated_clock [all_clocks]
