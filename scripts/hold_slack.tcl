# FF hold slack at every timing check of a saved stage, for the hold movement table
set flow_dir [file normalize [file dirname [info script]]/../flow]
set from_db $::env(INPUT)
set ::env(CORNERS) FF
source $flow_dir/$::env(LEVEL)/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# the parasitics that the stage's own repair saw
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  spef { read_spef $::env(SPEF) }
  default { error "unknown parasitics $::env(PARASITICS)" }
}

set out [open $::env(OUTPUT) w]
set count 0
foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  puts $out "[get_full_name $pin] $slack"
  incr count
}
close $out
if {$count == 0} { error "no timed endpoint in $from_db" }
puts "hold slack of $count pins written to $::env(OUTPUT)"
