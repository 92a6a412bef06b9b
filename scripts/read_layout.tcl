set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/asap7.tcl
set check_args $::env(CHECK_ARGS)
set layout [lindex $check_args 0]
if {![file exists $layout]} { error "no layout $layout" }
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef -library $lef }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} { puts "CHECK pass: $text" } else { puts "FAIL: $text"; incr failures }
}

# cells, taps and macros over the core, as the sign-off placement figure counts them
proc utilization {} {
  global block dbu
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {$used == 0 || $core_area == 0} { error "no cells or no core" }
  expr {100.0 * $used / $core_area}
}
