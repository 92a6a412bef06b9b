set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# liberty by corner
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# the macro has a typical view only, read at every corner and derated in the constraints
set macro_libs [list $lib_dir/fakeram_256x128.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# flops map to the plain twin of the scan flop only
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFHx2_* SDFHx3_* SDFHx4_* SDFL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set synth_dont_use_cells [concat $dont_use_cells SDFHx1_*]
# delay cells for hold repair, the slowest flavour
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set flop_master DFFHQNx1
set scan_master SDFHx1
