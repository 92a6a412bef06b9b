# times in ps, capacitance in fF

# main clock
set clk_period 851
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode is off; the top passes it to the slices and nothing in the top reads it
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# die-to-die adapter
set d2d_in [get_ports {d2d_req0_valid d2d_req0_flit[*] d2d_req1_valid d2d_req1_flit[*] d2d_cpl0_credit d2d_cpl1_credit}]
set d2d_out [get_ports {d2d_req_credit[*] d2d_cpl0_valid d2d_cpl0_flit[*] d2d_cpl1_valid d2d_cpl1_flit[*]}]
set_input_delay {*}$clk_edge -max 340 $d2d_in
set_input_delay {*}$clk_edge -min 0 $d2d_in
set_output_delay {*}$clk_edge -max 340 $d2d_out
set_output_delay {*}$clk_edge -min 0 $d2d_out

# mesh routers
set mesh_in [get_ports {mesh_s*_inv_credit[*] mesh_s*_ack_valid mesh_s*_ack_msg[*]}]
set mesh_out [get_ports {mesh_s*_inv_valid[*] mesh_s*_inv_flit_b*[*]}]
set_input_delay {*}$clk_edge -max 425 $mesh_in
set_input_delay {*}$clk_edge -min 0 $mesh_in
set_output_delay {*}$clk_edge -max 425 $mesh_out
set_output_delay {*}$clk_edge -min 0 $mesh_out

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_edge -max 4500 $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max 4500 $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# scan ports
# The chains are idle in this mode. They keep the shift mode's 40% share of the period so that their
# paths are timed rather than left open. Chain 12 holds the pclk registers.
set scan_share 0.4
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$clk_edge -max [expr {$scan_share * $clk_period}] $scan_clk_in
set_input_delay {*}$clk_edge -min 0 $scan_clk_in
set_output_delay {*}$clk_edge -max [expr {$scan_share * $clk_period}] $scan_clk_out
set_output_delay {*}$clk_edge -min 0 $scan_clk_out
set_input_delay {*}$pclk_edge -max [expr {$scan_share * $pclk_period}] [get_ports {scan_in[12]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$pclk_edge -max [expr {$scan_share * $pclk_period}] [get_ports {scan_out[12]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[12]}]

# asynchronous resets
# Each reset enters a two-stage synchronizer on its own clock, so only the wire to the first stage
# is bounded, to one period of the faster clock. Hold has no meaning for an asynchronous input.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk to pclk crossings
# Configuration and status words are held stable while their toggle passes a two-stage synchronizer,
# so the word must arrive within the two receiving cycles. One clk period bounds it with margin.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
