set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# threshold flavours, the first one gives flops, ties and clock buffers
set vt_tags {L R SL}
set vt_primary [lindex $vt_tags 0]

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_32x46 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# timing views by corner, macros have a typical view only
proc corner_libs {corner} {
  global lib_dir vt_tags macro_libs
  set process [dict get {ss SS ff FF} $corner]
  set vt_names [dict create L LVT R RVT SL SLVT]
  set libs {}
  foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend libs $lib_dir/asap7sc7p5t_AO_${name}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_${process}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${name}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${name}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${process}_nldm_220123.lib
  }
  return [concat $libs $macro_libs]
}

# DFFHQx4 has no scan twin, and an asynchronous reset has no scan flop at all
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$vt_primary
set tie_high [list TIEHIx1_ASAP7_75t_$vt_primary H]
set tie_low [list TIELOx1_ASAP7_75t_$vt_primary L]
set flop_master DFFHQNx1_ASAP7_75t_$vt_primary
set scan_flop_master SDFHx1_ASAP7_75t_$vt_primary
