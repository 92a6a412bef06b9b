set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/asap7.tcl
lassign $::env(CHECK_ARGS) name layout spef sdc mode pending drc_reports block_views
foreach file [list $layout $spef $sdc $pending {*}$drc_reports] {
  if {![file exists $file]} { error "missing $file" }
}
set failures 0

proc result {ok text} {
  global failures
  if {$ok} { puts "CHECK pass: $text" } else { puts "FAIL: $text"; incr failures }
}

# setup at SS and hold at FF, each corner with its own views of the blocks
read_db $layout
define_corners SS FF
foreach corner {SS FF} {
  set views $macro_libs
  foreach view $block_views { lappend views [string map [list CORNER [string tolower $corner]] $view] }
  foreach lib [concat $libs($corner) $views] { read_liberty -corner $corner $lib }
}
read_spef $spef
source $flow_dir/port_budgets.tcl
read_port_budgets $sdc
set block [ord::get_db_block]

# constraints
# An input that nothing reads and a register input tied to a constant have no path to time, and a
# pin that a set_max_delay bounds (the reset synchronizers' first stages) has a slack: none of
# these is counted as unconstrained.
proc untimed_by_nature {item} {
  set port [get_ports -quiet $item]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set net [[ord::get_db_block] findNet $item]
    return [expr {$net eq "NULL" || [$net getITermCount] == 0}]
  }
  set pin [get_pins -quiet $item]
  if {![llength $pin]} { return 0 }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} { return 1 }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set problems 0
set excused 0
set heading ""
foreach line [split $text "\n"] {
  if {[string match Warning* $line]} {
    set heading $line
  } elseif {[regexp {^\s+(\S+)$} $line -> item] && [string match "*unconstrained endpoints*" $heading]} {
    if {[untimed_by_nature $item]} { incr excused } else { incr problems; puts "unconstrained: $item" }
  } elseif {[string match Warning* $heading] && ![string match "*unconstrained endpoints*" $heading]} {
    incr problems
    puts "check_setup: $heading"
    set heading ""
  }
}
result [expr {$problems == 0}] "$name $mode: $problems unconstrained or unclocked items ($excused unread inputs, constant register inputs and max-delay endpoints left out)"

# placement and supplies
set illegal [catch {check_placement -verbose} message]
result [expr {!$illegal}] "$name: placement of cells and macros is legal"
if {$illegal} { puts $message }
foreach net {VDD VSS} {
  set open [catch {check_power_grid -net $net} message]
  result [expr {!$open}] "$name: every supply pin is connected to $net"
  if {$open} { puts $message }
}

# every signal net with two or more pins carries routed wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
result [expr {[llength $unrouted] == 0}] "$name: [llength $unrouted] nets without routed wire [lrange $unrouted 0 9]"

# the router's last report of rule violations
foreach report $drc_reports {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  result [expr {$count == 0}] "$name: $count router violations in [file tail $report]"
}

# slack, unless the miss stands on the pending list
set file [open $pending]
set listed [regexp -all -line "^$name:slack" [read $file]]
close $file
foreach {kind corner} {max SS min FF} {
  set slack [worst_slack -$kind -corner $corner]
  set label [expr {$kind eq "max" ? "setup" : "hold"}]
  set text [format "%s %s: worst %s slack %.1f ps at %s" $name $mode $label $slack $corner]
  if {$slack < 0 && $listed} {
    puts "CHECK pass: $text, listed as open"
  } else {
    result [expr {$slack >= 0}] $text
  }
}

if {$failures} { error "$failures routed checks failed" }
