source [file dirname [info script]]/read_layout.tcl
lassign $check_args layout settings
source $settings

# targets of the floorplan
set target_utilization {60 75}
set target_aspect 1.6
set target_channel 12.0
set target_top_layer M6
set target_pin_layers {M4 M6}

set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

# utilization and outline
set percent [utilization]
result [expr {$percent >= [lindex $target_utilization 0] && $percent <= [lindex $target_utilization 1]}] \
  [format "utilization %.1f%% within %s%% to %s%%" $percent {*}$target_utilization]
set aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($aspect - $target_aspect) <= 0.02}] [format "core aspect %.3f, target %s" $aspect $target_aspect]

# macros: coarse FN and fine N around the pin channel, rows flush with the north and south edges
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
result [expr {[llength $macros] == 8}] "[llength $macros] macros, 8 expected"
foreach {pairs edge} [list $north_pairs north $south_pairs south] {
  foreach pair $pairs {
    set found {}
    foreach {kind orient} {coarse MY fine R0} {
      set name [dict get $macro_instances $kind$pair]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { result 0 "no macro $name"; continue }
      dict set found $kind $inst
      result [expr {[$inst getOrient] eq $orient}] "$name oriented [$inst getOrient], $orient expected"
      # place_macro moves a macro by a few nanometres to put its pins on their tracks
      set box [$inst getBBox]
      if {$edge eq "north"} {
        set offset [expr {abs([$box yMax] - [$core yMax]) / $dbu}]
      } else {
        set offset [expr {abs([$box yMin] - [$core yMin]) / $dbu}]
      }
      result [expr {$offset <= 0.05}] [format "%s against the %s edge, %.3f um off" $name $edge $offset]
    }
    if {[dict size $found] == 2} {
      set channel [expr {([[[dict get $found fine] getBBox] xMin] - [[[dict get $found coarse] getBBox] xMax]) / $dbu}]
      result [expr {abs($channel - $target_channel) < 0.06}] [format "pair %d pin channel %.2f um, %s expected" $pair $channel $target_channel]
    }
  }
}

# keep-outs: no row and no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} { incr intruders }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$b xMin] < [$box xMax] + $halo && [$b xMax] > [$box xMin] - $halo &&
        [$b yMin] < [$box yMax] + $halo && [$b yMax] > [$box yMin] - $halo} { incr intruders }
  }
}
result [expr {[llength $macros] > 0 && $intruders == 0}] "$intruders rows or cells inside the macro keep-outs"

# pins: spine ports on the west edge, outer ports on the east edge, both facing the band
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] == [$core yMin]} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
  if {[$box yMax] == [$core yMax]} { set band_top [expr {min($band_top, [$box yMin])}] }
}
set misplaced {}
set signal_terms [lmap term [$block getBTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
foreach term $signal_terms {
  set name [$term getName]
  set side ""
  foreach pattern $spine_ports { if {[string match $pattern $name]} { set side west } }
  foreach pattern $outer_ports { if {[string match $pattern $name]} { set side east } }
  set pins [$term getBPins]
  if {$side eq "" || [llength $pins] == 0} { lappend misplaced $name; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge_ok [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      set band_ok [expr {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top}]
      if {!$edge_ok || !$band_ok || $layer ni $target_pin_layers} { lappend misplaced $name }
    }
  }
}
set misplaced [lsort -unique $misplaced]
result [expr {[llength $signal_terms] > 0 && [llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge, band or layers: [lrange $misplaced 0 9]"

# routing layers of the flow and of the pins
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
result [expr {$max_signal_layer eq $target_top_layer}] "flow routes up to $max_signal_layer, $target_top_layer expected"
set high 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
result [expr {$high == 0}] "$high pin shapes above $target_top_layer"

exit [expr {$failures > 0}]
