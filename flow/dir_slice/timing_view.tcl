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

# The top derates the slice's arcs as it derates its own cells, so the view carries none of the
# cells' derate. The SRAM keeps the part of its derate that goes beyond the cells' 5%.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_256x128]
read_spef $::env(INPUT_SPEF)
set view $::env(OUTPUT_LIB)
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view

# The top's tree taps each slice early by the view's clock tree path. Written by the timer, that
# path is the earliest and the latest register of the slice, and tapped by the latest the slice's
# registers clocked about 35 ps ahead of the top's (first flat timing run). Both values are set to
# the mean arrival at the slice's registers, from which the port budgets count.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk]
if {$mean <= 0} { error "no clock arrival at the slice's registers" }
set file [open $view]
set text [read $file]
close $file
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
set count [regsub -all $pattern $text "\\1[format %.5f $mean]\\2[format %.5f $mean]" text]
if {$count != 2} { error "$view: $count clock tree paths found, 2 expected" }
set file [open $view w]
puts -nonewline $file $text
close $file
puts [format "%s: clock tree paths set to the mean register arrival, %.1f ps" $view $mean]
