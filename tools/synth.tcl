lassign $argv top file_list sdc_file netlist threads
set blocks [lrange $argv 5 end]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/asap7.tcl

set_thread_count $threads
read_liberty -dont_use $synth_dont_use_cells {*}$libs(SS) {*}[dict values $blocks] {*}$macro_libs

# keep every register of the source, with its polarity, so that the sign-off checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
# a hardened block stays an instance, timed by its own view
set options {}
foreach block [dict keys $blocks] { lappend options -blackbox $block }
read_rtl -top $top {*}$options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file
set_tie_cells -high $tie_high -low $tie_low

synthesize
report_results
report_cell_usage -flat
write_netlist $netlist
