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
set view $::env(OUTPUT_LIB)
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view

# Before the tree is built the arcs count from ideal clocks, but the model still gives the delay of
# the bare clock net as the clock tree path, and the top would take that off every arc launched in
# the slice. The path is written as zero while the slice's clock is ideal.
if {![get_property [get_clocks clk] is_propagated]} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  set count [regsub -all $pattern $text {\10\20} text]
  if {$count != 2} { error "$view: $count clock tree paths found, 2 expected" }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  puts "$view: clock tree paths set to zero, the clock is ideal"
}
