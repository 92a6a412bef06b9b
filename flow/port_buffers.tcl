# Every port gets one buffer, held fixed so that repair neither removes nor doubles it, so the
# other level sees the same drive and load at every pin. Ports under case analysis are left out by
# buffer_ports and get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"
