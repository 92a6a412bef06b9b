source [file dirname [info script]]/read_layout.tcl
lassign $check_args layout least most

set percent [utilization]
result [expr {$percent >= $least && $percent <= $most}] \
  [format "utilization %.1f%% within %s%% to %s%%" $percent $least $most]
exit [expr {$failures > 0}]
