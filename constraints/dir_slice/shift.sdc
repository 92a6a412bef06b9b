set period 5000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# functional ports keep their shares of the shift period
set spine_inputs [get_ports {req_valid req_flit[*] cpl_credit cfg_* rst_n}]
set spine_outputs [get_ports {req_credit cpl_valid cpl_flit[*] err_*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set outer_inputs [get_ports {inv_credit[*] ack_valid ack_msg[*]}]
set outer_outputs [get_ports {inv_valid[*] inv_flit_b*}]
set_input_delay {*}$outside -max 500 $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs
# Rebudgeted from the first flat timing run, where the outer outputs of u_slice0 and u_slice1
# missed by up to 31 ps: the top's buffer and wire to the mesh pin take 120 ps, not 75.
set_output_delay {*}$outside -max 545 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs
