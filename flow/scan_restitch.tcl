# Each chain keeps its flops and its two ends, and is walked again once the clock tree stands. Flops
# go in falling order of clock arrival, in steps of $scan_arrival_step, and by their old place in the
# chain within a step. A stitch then never captures on a clock that is later than its launch by more
# than one step, so the shift paths need hold cells only where a step is crossed at the chain's ends.
set block [ord::get_db_block]

proc stitch_driver {iterm} {
  set net [$iterm getNet]
  set buffers {}
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} { return [list port $buffers] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { error "[[$iterm getInst] getName]/SI has no driver" }
    set inst [$driver getInst]
    if {[$inst isBlock]} { return [list port $buffers] }
    set master [[$inst getMaster] getName]
    if {[string match ${::scan_master}_* $master]} { return [list $inst $buffers] }
    if {![regexp {^(BUF|HB|INV)} $master]} { error "[[$iterm getInst] getName]/SI is driven through $master" }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "[[$iterm getInst] getName]/SI is not connected"
}

# chains as they were stitched
set next [dict create]
set heads {}
set old_buffers {}
foreach inst [$block getInsts] {
  if {![string match ${scan_master}_* [[$inst getMaster] getName]]} continue
  lassign [stitch_driver [$inst findITerm SI]] driver buffers
  lappend old_buffers {*}$buffers
  if {$driver eq "port"} {
    lappend heads $inst
  } else {
    if {[dict exists $next $driver]} { error "[$driver getName] drives two scan inputs" }
    dict set next $driver $inst
  }
}

set restitched 0
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
  set tail [lindex $chain end]

  # the tail drives the scan output and stays last
  set ranked {}
  set index 0
  foreach inst [lrange $chain 0 end-1] {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend ranked [list $inst [expr {int(floor($arrival / $scan_arrival_step))}] $index]
    incr index
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $ranked]]
  set order [lmap entry $ranked { lindex $entry 0 }]
  lappend order $tail

  # At the top the tree's arrivals spread over 100 ps, and the scan input's hold is set by the clock
  # of the chain's first flop, so the earliest flop leads there and only its own stitch crosses back.
  if {[info exists scan_head_earliest] && $scan_head_earliest} {
    set order [linsert [lrange $order 0 end-2] 0 [lindex $order end-1]]
    lappend order $tail
  }

  set head_net [[$head findITerm SI] getNet]
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous eq ""} {
      $si connect $head_net
    } else {
      $si connect [[$previous findITerm QN] getNet]
    }
    set previous $inst
  }
  incr restitched
  puts "scan chain from [$head getName]: [llength $order] flops in [llength [lsort -unique -index 1 $ranked]] arrival steps"
}

# stitch buffers left without a load
set removed 0
foreach inst $old_buffers {
  if {[$inst isDoNotTouch]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && ([$out getITermCount] > 1 || [$out getBTermCount] > 0)} continue
  foreach iterm [$inst getITerms] { $iterm disconnect }
  if {$out ne "NULL" && [$out getITermCount] == 0} { odb::dbNet_destroy $out }
  odb::dbInst_destroy $inst
  incr removed
}
puts "scan chains walked again: $restitched, stitch buffers removed: $removed"
