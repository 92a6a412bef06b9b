lassign $::env(CHECK_ARGS) level layout spef slice_views slack_out length_out
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow

proc stop {text} {
  puts "FAIL: $text"
  exit 1
}

if {$level ni {dir_slice siargaon_dir}} { stop "no level $level" }
set inputs [list $layout $spef]
if {$level eq "siargaon_dir"} { lappend inputs $slice_views/dir_slice_ss.lib $slice_views/dir_slice_ff.lib }
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
foreach file $missing { puts "FAIL: no file $file" }
if {[llength $missing]} { exit 1 }

# the routed database as the ECO stage opens it, with the slice view of each corner at the top
set from_db $layout
set ::env(CORNERS) "SS FF"
set ::env(SDC) [file dirname $flow_dir]/constraints/$level/func.sdc
if {$level eq "siargaon_dir"} { set ::env(SLICE_LIB) $slice_views/dir_slice_ss.lib }
source $flow_dir/$level/open.tcl

# the constraints after the parasitics, with the port budgets as the flow reads them
if {[catch {read_spef $spef} message]} { stop "$spef: $message" }
read_port_budgets $::env(SDC)

# endpoint slacks
# Times are in ps, as the constraints give them, and every line of the report must be read.
if {[get_property [get_clocks clk] period] != 851} { stop "clk period is not 851 ps in this session" }
set out [open $slack_out w]
puts $out "kind\tcorner\tcheck\tendpoint\tslack_ps"

# the register that the port budgets count from, picked over both corners
foreach clock [lmap item [all_clocks] { get_name $item }] {
  set edge [at_mean_arrival $clock]
  set at [lsearch $edge -reference_pin]
  if {$at >= 0} { puts $out "reference\tSS+FF\t$clock\t[get_full_name [lindex $edge $at+1]]\t" }
}

set rows 0
foreach {corner delay check} {SS max setup FF min hold} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \([^)]+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      puts $out "slack\t$corner\t$check\t$pin\t$slack"
      incr rows
    } elseif {![regexp {^\s*$|^(max|min)_delay/(setup|hold) group .+$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^\[(INFO|WARNING) } $line]} {
      stop "unread line in the $corner $check report: $line"
    }
  }
}
close $out
if {$rows == 0} { stop "no endpoint slack in the timer's report" }
puts "CHECK pass: $level: $rows endpoint slacks written to $slack_out"

# routed wire length of every signal net
set block [ord::get_db_block]
set out [open $length_out w]
puts $out "net\tlength_um"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
  puts $out "[$net getName]\t$length"
  incr nets
}
close $out
puts "CHECK pass: $level: routed length of $nets nets written to $length_out"
