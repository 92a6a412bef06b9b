set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF)

# cells, macros and signal wires, no supply wires
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT)
