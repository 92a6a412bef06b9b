# The placer does not pull a clock gate towards its registers, since the clock nets are ideal
# until the tree is built, and some slice gates stood up to 25 um from theirs. Each gate more than
# $clock_gate_reach um from the centre of its registers is moved there before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ${clock_gate_master}_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  if {abs($x - $center_x) + abs($y - $center_y) <= $clock_gate_reach * $dbu} continue
  $inst setLocation $center_x $center_y
  incr moved
}
puts "clock gates moved beside their registers: $moved"
