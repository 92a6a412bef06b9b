# The timer takes the routed wires' parasitics from their extraction by sign-off's rules. Changed
# nets are routed again around the rest.
read_spef $::env(INPUT_SPEF)
read_port_budgets $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source $flow_dir/$design/port_hold.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
# Power recovery, where a level asks for it: cells on paths with slack beyond the margin are made
# smaller or of a higher threshold voltage. Hold is mended first, since recovery cannot use the hold
# cells and was taken back whole on a routed slice with one hold miss left. The router also takes it
# back when it ends under its aim, so ends up to 5 ps short of the margin are let stand, and a wider
# margin is tried next.
if {[info exists eco_recover_margins]} {
  repair_hold $eco_hold_margin $eco_setup_margin
  foreach margin $eco_recover_margins {
    set area [expr {[rsz::design_area] * 1e12}]
    repair_timing -recover_power 100 -setup_margin $margin -setup_target [expr {$margin - 5}]
    set recovered [expr {[rsz::design_area] * 1e12}]
    if {$recovered < $area} {
      puts [format "power recovery kept at a margin of %s ps, cell area %.1f to %.1f um2" $margin $area $recovered]
      break
    }
    puts "power recovery at a margin of $margin ps taken back"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
# A level may widen the hold margin at some inputs for the last repair. Recovery runs with the
# usual margin, because the wider one left it nothing to give on a routed slice.
if {[info exists eco_port_hold]} {
  lassign $eco_port_hold pattern margin
  set_input_delay {*}$port_edge -min -$margin [get_ports $pattern]
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin $eco_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_antennas -report_file $reports/eco_antenna.rpt
