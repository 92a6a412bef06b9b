set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl
set reports $::env(REPORTS)

# Hold at the acknowledgment inputs is left 6 ps beyond the budget, since flat timing of the top
# reads their deeply gated port registers (ack_msg_q) up to 5 ps worse than the slice alone does.
set eco_port_hold {ack_msg[*] 6}

# setup slack in ps that power recovery leaves on every path, tried in turn
set eco_recover_margins {20 25 30}
source $flow_dir/eco_repair.tcl
write_db $::env(OUTPUT)
