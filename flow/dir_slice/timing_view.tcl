set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/asap7.tcl
source $flow_dir/dir_slice/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner $::env(CORNER)
foreach lib [concat $libs($corner) $macro_libs] { read_liberty $lib }
read_def $::env(INPUT_DEF)
read_sdc $::env(SDC)
source $rc_script

estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(OUTPUT_LIB)
