source [file dirname [info script]]/read_layout.tcl
lassign $check_args layout settings
source $settings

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

# loads of a scan net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ${::scan_master}_* $master]} {
      if {[[$term getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
      }
    }
  }
  foreach term [$net getBTerms] { lappend found [list port [$term getName]] }
  return $found
}

# chains: from each scan input through SI and QN to its scan output, all flops of one clock
set flops [lmap inst [$block getInsts] {
  if {[string match ${scan_master}_* [[$inst getMaster] getName]]} { set inst } else continue }]
set on_chain [dict create]
dict for {clock chains} $scan_groups {
  set lengths {}
  foreach chain $chains {
    set term [$block findBTerm "${scan_in_port}\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { result 0 "chain $chain has no scan input"; continue }
    set net [$term getNet]
    set length 0
    set last ""
    set ended 0
    set strangers 0
    while {$length <= [llength $flops]} {
      set loads [scan_loads $net]
      set next [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $next] == 0} {
        set ended [expr {[lsearch -exact -index 1 $ports "${scan_out_port}\[$chain\]"] >= 0}]
        break
      }
      if {[llength $next] > 1} { result 0 "chain $chain forks after $length flops"; break }
      set last [lindex $next 0 1]
      if {[dict exists $on_chain [$last getName]]} { result 0 "chain $chain meets [$last getName] twice"; break }
      dict set on_chain [$last getName] $chain
      if {[clock_root [$last findITerm CLK]] ne $clock} { incr strangers }
      incr length
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    result $ended "chain $chain ends at its scan output after $length flops"
    result [expr {$strangers == 0}] "chain $chain holds $strangers flops not clocked from $clock"
    lappend lengths $length
    if {$last ne ""} {
      set sync 0
      foreach pattern $synchronizer_first_stage { if {[string match $pattern [$last getName]]} { set sync 1 } }
      result [expr {!$sync}] "chain $chain does not end on a synchronizer's first stage"
    }
  }
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] "$clock chain lengths $lengths differ by at most one"
  }
}
set covered [dict size $on_chain]
result [expr {[llength $flops] > 0 && $covered == [llength $flops]}] "$covered of [llength $flops] scan flops on a chain"

# scan enable: a tree of buffers and inverters with no net above 64 loads, reaching every scan flop
# in its true polarity
set enable_term [$block findBTerm $scan_enable]
set nets [expr {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL" ? {} : [list [$enable_term getNet] 0]}]
set widest 0
set reached 0
set inverted 0
while {[llength $nets]} {
  lassign $nets net parity
  set nets [lrange $nets 2 end]
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    incr loads
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ${scan_master}_* $master] && [[$term getMTerm] getName] eq "SE"} {
      if {$parity} { incr inverted } else { incr reached }
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] $next }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
result [expr {$reached > 0 && $reached == [llength $flops] && $inverted == 0}] \
  "$scan_enable reaches $reached of [llength $flops] scan flops, $inverted inverted"
result [expr {$widest > 0 && $widest <= 64}] "$scan_enable tree drives at most $widest pins a net, 64 allowed"

exit [expr {$failures > 0}]
