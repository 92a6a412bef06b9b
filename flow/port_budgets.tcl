# Port budgets as sign-off times them
# The budgets count from the register nearest the mean clock arrival, so the constraints are read
# only once the clock wires have parasitics. Inputs then time as in sign-off. For an output, sign-off
# takes the reference register at each corner alone, at its late arrival for setup and its early
# arrival for hold, with no reconvergence credit, where the layout tool times the register as a
# capture clock. That read the top's slice scan outputs up to 39 ps worse at SS than sign-off. Each
# output budget is therefore given again as a plain delay: setup against the register nearest the
# mean at the first corner, hold against the one nearest it at the last corner.

namespace eval port_budgets {
  variable outputs {}
  variable output_min
}

proc port_budgets::arrival {clock pin corner side} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  expr {$side eq "early" ? $early : $late}
}

proc port_budgets::nearest_mean {sinks corner} {
  set pins [dict get $sinks $corner]
  set mean [::clock_arrival::mean $pins]
  set best ""
  set gap 1e30
  foreach pin [lsort -dictionary [dict keys $pins]] {
    set off [expr {abs([dict get $pins $pin] - $mean)}]
    if {$off < $gap} {
      set best $pin
      set gap $off
    }
  }
  return $best
}

proc port_budgets::recording_output_delay {args} {
  lappend ::port_budgets::outputs $args
  ::port_budgets::sdc_output_delay {*}$args
}

proc read_port_budgets {sdc} {
  set ::port_budgets::outputs {}
  array unset ::port_budgets::output_min
  set ::clock_tree_built 1
  rename ::set_output_delay ::port_budgets::sdc_output_delay
  interp alias {} ::set_output_delay {} ::port_budgets::recording_output_delay
  set status [catch {read_sdc $sdc} message]
  interp alias {} ::set_output_delay {}
  rename ::port_budgets::sdc_output_delay ::set_output_delay
  if {$status} { error $message }
  set_propagated_clock [all_clocks]

  set sinks {}
  foreach call $::port_budgets::outputs {
    set sides {}
    set words {}
    for {set index 0} {$index < [llength $call]} {incr index} {
      set word [lindex $call $index]
      switch -- $word {
        -clock { set clock [lindex $call [incr index]] }
        -reference_pin { set reference [lindex $call [incr index]] }
        -max - -min { lappend sides [string range $word 1 end] }
        -add_delay { error "set_output_delay -add_delay is not restated: $call" }
        default { lappend words $word }
      }
    }
    if {![info exists reference]} continue
    unset reference
    lassign $words delay ports
    if {![llength $sides]} { set sides {max min} }
    set clock_name [get_name [get_clocks $clock]]
    if {![dict exists $sinks $clock_name]} { dict set sinks $clock_name [::clock_arrival::sinks $clock_name] }
    set corners [dict keys [dict get $sinks $clock_name]]
    foreach side $sides {
      if {$side eq "max"} {
        set corner [lindex $corners 0]
        set pin [port_budgets::nearest_mean [dict get $sinks $clock_name] $corner]
        set plain [expr {$delay - [port_budgets::arrival $clock_name $pin $corner late]}]
      } else {
        set corner [lindex $corners end]
        set pin [port_budgets::nearest_mean [dict get $sinks $clock_name] $corner]
        set plain [expr {$delay - [port_budgets::arrival $clock_name $pin $corner early]}]
        foreach port [get_ports $ports] { set ::port_budgets::output_min([get_name $port]) [list $clock_name $plain] }
      }
      set_output_delay -clock $clock_name -$side $plain $ports
    }
  }
}

# hold beyond the budget at an output, against the restated budget
proc output_hold_margin {port margin} {
  lassign $::port_budgets::output_min([get_name $port]) clock plain
  set_output_delay -clock $clock -min [expr {$plain - $margin}] $port
}
