# Hold at the ports is repaired with $port_hold_margin beyond the budget.
set port_edge [at_mean_arrival clk]
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} { set_input_delay {*}$port_edge -min -$port_hold_margin $port }
}
foreach port [all_outputs] { output_hold_margin $port $port_hold_margin }
