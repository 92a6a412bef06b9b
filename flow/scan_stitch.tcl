set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_height [expr {round(10.0 * $dbu)}]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc on_synchronizer {inst} {
  foreach pattern $::synchronizer_first_stage {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# scan flops by the clock that they take
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match ${scan_master}_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst $x $y]
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_groups $clock]} {
    error "[llength [dict get $domains $clock]] scan flops clocked from '$clock' have no chain"
  }
}

dict for {clock chains} $scan_groups {
  if {![dict exists $domains $clock]} { error "no scan flop is clocked from $clock" }
  set flops [dict get $domains $clock]

  # The flop nearest each scan output ends its chain and drives the port from beside it. A
  # synchronizer's first stage never ends a chain.
  set tails [dict create]
  foreach chain $chains {
    set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$out_term eq "NULL"} { error "chain $chain has no scan output" }
    set port_box [$out_term getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set nearest -1
    set distance 0
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops $index] inst x y
      if {[on_synchronizer $inst]} continue
      set reach [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$nearest < 0 || $reach < $distance} {
        set nearest $index
        set distance $reach
      }
    }
    if {$nearest < 0} { error "no flop can end chain $chain" }
    dict set tails $chain [lindex $flops $nearest 0]
    set flops [lreplace $flops $nearest $nearest]
  }

  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set total [llength $chains]

  for {set part 0} {$part < $total} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $count / $total}]
    set last [expr {($part + 1) * $count / $total - 1}]
    set members [lrange $flops $first $last]

    set in_term [$block findBTerm "${scan_in_port}\[$chain\]"]
    set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$in_term eq "NULL"} { error "chain $chain has no scan input" }

    # each chain takes an equal slice of its clock's flops by height and walks it in lanes, east and
    # back, with an even number of lanes, towards its scan output
    set bottom [lindex $members 0 2]
    set top [lindex $members end 2]
    set lanes [expr {max(2, 2 * int(ceil(($top - $bottom + 1) / (2.0 * $lane_height))))}]
    set lane_height_chain [expr {($top - $bottom + 1.0) / $lanes}]
    set lane_order {}
    for {set lane 0} {$lane < $lanes} {incr lane} { lappend lane_order $lane }
    set port_box [$out_term getBBox]
    if {([$port_box yMin] + [$port_box yMax]) / 2.0 < ($bottom + $top) / 2.0} {
      set lane_order [lreverse $lane_order]
    }
    set order {}
    set step 0
    foreach lane $lane_order {
      set in_lane [lmap flop $members {
        set index [expr {min($lanes - 1, int(([lindex $flop 2] - $bottom) / $lane_height_chain))}]
        if {$index != $lane} continue
        set flop
      }]
      if {$step % 2 == 0} {
        lappend order {*}[lsort -integer -index 1 $in_lane]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $in_lane]
      }
      incr step
    }
    set order [lmap flop $order { lindex $flop 0 }]
    lappend order [dict get $tails $chain]
    if {[on_synchronizer [lindex $order end]]} { error "chain $chain ends on a synchronizer" }

    # scan_in[k], QN to SI down the chain, scan_out[k]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
      $in_term connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # the netlist ties the scan output low, and its tie cell goes when nothing else uses it
    set tied [$out_term getNet]
    $out_term disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set terms [$tied getITerms]
      if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $terms 0] getInst]
      }
      if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $out_term connect $net
    puts "scan chain $chain: [llength $order] flops clocked from $clock"
  }
}
