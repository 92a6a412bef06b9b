set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 pairs are centred on the die so that both outer strips, which hold the mesh buffers beside
# the slices, get a VDD and a VSS strap.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_offset [expr {($die_width - $m7_pair - floor(($die_width - $m7_pair) / $m7_pitch) * $m7_pitch) / 2}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# M8 carries no signal, so its straps stand at half the M9 pitch: the current that the spine's
# logic draws then runs at most 10 um along the M7 straps before it reaches M8 (sign-off IR-drop
# run at a 40 um M8 pitch: 2.27% on VDD, in the spine, most of it along M7).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 10
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slice grid
# The top's M7 straps cross the slices' M6 straps. V6 cuts at the default pitch break the via spacing rule.
define_pdn_grid -name slices -macro -cells dir_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
