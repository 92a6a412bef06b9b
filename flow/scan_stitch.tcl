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
  set flops [lsort -integer -index 2 [dict get $domains $clock]]
  set count [llength $flops]
  set total [llength $chains]

  for {set part 0} {$part < $total} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $count / $total}]
    set last [expr {($part + 1) * $count / $total - 1}]
    set members [lrange $flops $first $last]

    # each chain takes an equal slice of its clock's flops by height and walks it in lanes, east and
    # back, with an even number of lanes so that it ends on the west side
    set bottom [lindex $members 0 2]
    set top [lindex $members end 2]
    set lanes [expr {max(2, 2 * int(ceil(($top - $bottom + 1) / (2.0 * $lane_height))))}]
    set lane_height_chain [expr {($top - $bottom + 1.0) / $lanes}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set in_lane [lmap flop $members {
        set index [expr {min($lanes - 1, int(([lindex $flop 2] - $bottom) / $lane_height_chain))}]
        if {$index != $lane} continue
        set flop
      }]
      if {$lane % 2 == 0} {
        lappend order {*}[lsort -integer -index 1 $in_lane]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $in_lane]
      }
    }
    set order [lmap flop $order { lindex $flop 0 }]

    # a chain never ends on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [lsearch -glob $synchronizer_first_stage [[lindex $order $end] getName]] >= 0} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    }
    foreach pattern $synchronizer_first_stage {
      if {[string match $pattern [[lindex $order end] getName]]} { error "chain $chain ends on a synchronizer" }
    }

    # scan_in[k], QN to SI down the chain, scan_out[k]
    set in_term [$block findBTerm "${scan_in_port}\[$chain\]"]
    set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "chain $chain has no scan ports" }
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
