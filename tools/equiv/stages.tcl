# The flow's own synthesis script, run once more with its inner stages written out. The stages
# guide the equivalence check and leave the netlist as it was.
set stages [lindex $argv end]
set argv [lrange $argv 0 end-1]

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::stages {*}$args
}

source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
