set from_db $::env(INPUT)
source [file dirname [info script]]/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 over the whole core
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' own M5 straps land on their M4 supply bars
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.168 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
