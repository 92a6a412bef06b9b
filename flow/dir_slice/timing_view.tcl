set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/asap7.tcl
source $flow_dir/dir_slice/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner $::env(CORNER)
foreach lib [concat $libs($corner) $macro_libs] { read_liberty $lib }
read_def $::env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)
set view $::env(OUTPUT_LIB)
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view

