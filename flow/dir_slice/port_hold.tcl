# Hold at the ports is repaired with $port_hold_margin beyond the budget. The budgets count from the
# register nearest the mean clock arrival, which sign-off finds at each corner alone and a session
# with several corners finds over all of them. The two references differed by up to 7 ps at FF.
set port_edge [at_mean_arrival clk]
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} { lappend timed_inputs $port }
}
set_input_delay {*}$port_edge -min -$port_hold_margin $timed_inputs
set_output_delay {*}$port_edge -min -$port_hold_margin [all_outputs]
