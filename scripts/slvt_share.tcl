source [file dirname [info script]]/read_layout.tcl
lassign $check_args layout most

# logic cells only: taps, fill and macros carry no Vt choice
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] of [$master getName] has no Vt flavour"
  }
  dict incr flavours $flavour
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
if {$total == 0} { error "no logic cells in $layout" }
set share [expr {100.0 * [dict get $flavours SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d" $total [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]
result [expr {$share <= $most}] [format "SLVT share %.1f%%, at most %s%%" $share $most]
exit [expr {$failures > 0}]
