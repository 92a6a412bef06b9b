# swap every plain flop for its scan twin, keeping name, place and nets
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ${flop_master}_* $master_name]} continue
  set twin [$db findMaster [string map [list $flop_master $scan_master] $master_name]]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
  [$inst findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $inst setOrigin {*}$origin
    $inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops"
