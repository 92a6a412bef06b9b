source [file dirname [file normalize [info script]]]/read_routed.tcl

set mode $::env(MODE)
set source_sdc $::env(SDC)
set output $::env(OUTPUT)
set helper /opt/signoff/sdc.tcl
if {![file readable $source_sdc]} { stop "no constraints $source_sdc" }

# commands carried over as written, and object queries kept as text
set carried {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_network set_input_delay set_input_transition set_load set_max_capacitance
  set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_sense
  set_timing_derate
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set query_texts {}
set calls {}

proc query_text {query args} {
  set text "\[[list $query {*}$args]\]"
  dict set ::query_texts $text 1
  return $text
}

# Each command runs on the design as read_sdc would run it, so the helper sees the same clocks,
# derates and drivers, and is also kept for the hand-off file.
proc carry {command args} {
  set words {}
  foreach word $args {
    if {[dict exists $::query_texts $word]} {
      lappend words [uplevel #0 [string range $word 1 end-1]]
    } else {
      lappend words $word
    }
  }
  # OpenSTA reads every frame's command as a list to find the SDC line, so none may hold {*}
  set command_line [list $command {*}$words]
  uplevel #0 $command_line
  lappend ::calls [list $command {*}$args]
  return
}

proc source_helper {path} {
  if {[file normalize $path] ne $::helper} { stop "$::source_sdc sources $path, which the hand-off cannot carry" }
  uplevel #0 [list source $path]
}

proc mean_arrival_words {clock} {
  set words [uplevel #0 [list at_mean_arrival $clock]]
  if {"-reference_pin" ni $words} { stop "at_mean_arrival $clock found no built tree to count from" }
  return $words
}

proc mean_arrival_time {args} {
  uplevel #0 [list mean_clock_arrival {*}$args]
}

interp create constraints
interp eval constraints {
  rename unknown {}
  # an unquoted bus index such as scan_in[*] stays as written, as OpenSTA reads it
  proc unknown {name args} {
    if {![llength $args] && [regexp {^(\*|[0-9]+(:[0-9]+)?)$} $name]} { return "\[$name\]" }
    error "$name is not a constraint that the hand-off can carry"
  }
}
foreach command $carried { interp alias constraints $command {} carry $command }
foreach query $queries { interp alias constraints $query {} query_text $query }
interp alias constraints source {} source_helper
interp alias constraints at_mean_arrival {} mean_arrival_words
interp alias constraints mean_clock_arrival {} mean_arrival_time

# the project's constraints, one command at a time
# Comments and blank lines are kept in place. Tcl variables are left behind as their values.
set ::clock_tree_built 1
set file [open $source_sdc]
set lines [split [read $file] "\n"]
close $file
set items {}
set buffer ""
set number 0
foreach line $lines {
  incr number
  if {$buffer eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend items [list text [string trim $line]]
    continue
  }
  if {$buffer eq ""} { set first $number }
  append buffer $line "\n"
  if {![info complete $buffer]} continue
  set before [llength $calls]
  if {[catch { interp eval constraints $buffer } message]} { stop "$source_sdc line $first: $message" }
  foreach call [lrange $calls $before end] { lappend items [list call $call] }
  set buffer ""
}
if {$buffer ne ""} { stop "$source_sdc ends inside a command" }
set_propagated_clock [all_clocks]
worst_slack -max
worst_slack -min

# latest or earliest arrival of a clock's rising edge at a register clock pin, in ps
proc reference_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} { stop "no propagated $clock arrival at [get_full_name $pin]" }
  sta::time_sta_ui [expr {[tcl::mathfunc::$side {*}$found] - $edge}]
}

proc number {word} {
  if {[string is integer -strict $word] || ![string is double -strict $word]} { return $word }
  set text [string trimright [string trimright [format %.4f $word] 0] .]
  expr {$text eq "-0" ? "0" : $text}
}

proc render {command words} {
  set line [list $command]
  foreach word $words {
    if {[dict exists $::query_texts $word]} {
      append line " " $word
    } elseif {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]} {
      stop "$command names a design object that has no text: $words"
    } else {
      append line " " [list [number $word]]
    }
  }
  return $line
}

# A budget against a reference pin becomes a plain delay from the clock's edge. The timer starts
# an input at the pin's arrival and ends an output there, late for setup and early for hold, and
# takes no reconvergence credit between that pin and the path's own registers.
set references {}
proc resolve {command words} {
  global references
  set reference ""
  set clock ""
  set delay ""
  set sides {}
  set others {}
  set fall 0
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -reference_pin { set reference [lindex $words [incr i]] }
      -clock { set clock [lindex $words [incr i]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -clock_fall { set fall 1 }
      default {
        if {$delay eq "" && [string is double -strict $word]} { set delay $word } else { lappend others $word }
      }
    }
  }
  if {$reference eq ""} { return [list [render $command $words]] }
  if {$clock eq "" || $delay eq "" || $fall} { stop "$command with a reference pin needs a clock, its rising edge and a delay: $words" }
  if {[dict exists $::query_texts $clock]} { set clock [get_name [uplevel #0 [string range $clock 1 end-1]]] }
  if {![llength $sides]} { set sides {max min} }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    if {![dict exists $references $clock $reference $side]} {
      dict set references $clock $reference $side [reference_arrival $reference $clock $side]
    }
    set arrival [dict get $references $clock $reference $side]
    lappend lines [render $command [list -clock $clock -$side [expr {$delay + $sign * $arrival}] {*}$others]]
  }
  return $lines
}

set body {}
foreach item $items {
  lassign $item kind value
  if {$kind eq "text"} {
    if {$value ne "" || ([llength $body] && [lindex $body end] ne "")} { lappend body $value }
    continue
  }
  set words [lassign $value command]
  if {$command in {set_input_delay set_output_delay}} {
    lappend body {*}[resolve $command $words]
  } else {
    lappend body [render $command $words]
  }
}
while {[llength $body] && [lindex $body end] eq ""} { set body [lrange $body 0 end-1] }
if {![dict size $references]} { stop "$source_sdc sets no budget against a reference pin" }

# header
proc digest {path} { string range [lindex [exec sha256sum $path] 0] 0 15 }
set header [list \
  "# generated by scripts/handoff_sdc.tcl from $source_sdc, do not edit" \
  "# database $netlist (sha256 [digest $netlist]) with $spef (sha256 [digest $spef])" \
  "# mode $mode, corner $corner, times in ps"]
foreach lib $block_libs { lappend header "# block view $lib (sha256 [digest $lib])" }
dict for {clock pins} $references {
  dict for {pin arrivals} $pins {
    lappend header [format "# port budgets count from the %s arrival at %s, %.4f late and %.4f early" \
      $clock [get_full_name $pin] [dict get $arrivals max] [dict get $arrivals min]]
  }
}
lappend header "# these arrivals are added to the budgets below, so the numbers hold only for this layout at this corner"

set file [open $output w]
puts $file [join $header "\n"]
puts $file ""
puts $file [join $body "\n"]
puts $file ""
puts $file "# the budgets include the tree's arrival, so the clocks must be propagated"
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "CHECK pass: $output written, [llength [lsearch -all -regexp $body {^set_(input|output)_delay }]] port delays"
