# Hold at the ports is repaired with $port_hold_margin beyond the budget. The mesh inputs pass only
# a port buffer on their way to a slice pin, and flat timing reads their hold 7 to 8 ps worse than
# the slice views do, so they keep $mesh_input_hold_extra.
set port_edge [at_mean_arrival clk]
set pclk_port_edge [at_mean_arrival pclk]
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name in {rst_n presetn scan_en test_mode}} continue
  set edge [expr {[string match apb_* $name] || $name eq "scan_in[12]" ? $pclk_port_edge : $port_edge}]
  set margin [expr {[string match mesh_s*_ack_* $name] || [string match mesh_s*_inv_credit* $name] ? $mesh_input_hold_extra : $port_hold_margin}]
  set_input_delay {*}$edge -min -$margin $port
}
foreach port [all_outputs] { output_hold_margin $port $port_hold_margin }

# The top's own scan outputs are repaired for hold with extra margin. Each is one register and a
# port buffer, and flat timing takes their reference from a register inside a slice, which the tree
# clocks about 40 ps later at FF than the top's own reference register, so the top's view
# overstates their hold slack by that much. The other outputs have logic or a longer wire in front
# of the port and meet flat hold without it.
foreach port [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}] { output_hold_margin $port $port_hold_extra }
