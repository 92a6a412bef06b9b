set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/asap7.tcl

proc stop {text} {
  puts "FAIL: $text"
  exit 1
}

set design $::env(DESIGN)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
if {$corner ni {SS TT FF}} { stop "no corner $corner" }
foreach file [concat $netlist $spef $block_libs] {
  if {![file readable $file]} { stop "no file $file" }
}

# the kit, the macro and any hardened block at the corner
foreach lib [concat $libs($corner) $macro_libs $block_libs] { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $spef
