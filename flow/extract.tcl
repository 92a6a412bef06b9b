source [file dirname [info script]]/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] { read_lef $lef }
read_def $::env(INPUT_DEF)

# cut resistances
# The technology LEF gives the cuts none, so the extraction would take every via as a short. The
# platform's wire settings give each cut layer's resistance in kilo-ohms, and sign-off takes the same.
set wire_settings [open $rc_script]
set cuts 0
foreach line [split [read $wire_settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $wire_settings
if {$cuts == 0} { error "no cut resistance in $rc_script" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(OUTPUT_SPEF)
