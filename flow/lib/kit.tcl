# ===========================================================================
# kit.tcl : ASAP7 files by corner, read in place
# ===========================================================================

if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Layout views
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set kit_macro_lefs [lmap macro $kit_macros { string cat $kit_lef_dir/$macro.lef }]

# Timing views
# SS for setup, FF for hold, TT typical. The macros have only one view,
# which serves every corner under a 10% derate.
set kit_vts {RVT LVT SLVT}
set kit_groups {
  AO     211120
  INVBUF 220122
  OA     211120
  SEQ    220123
  SIMPLE 211120
}
proc kit_libs {corner} {
  set files {}
  foreach vt $::kit_vts {
    foreach {group date} $::kit_groups {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      if {[file exists $::kit_lib_dir/$name]} {
        lappend files $::kit_lib_dir/$name
      } else {
        lappend files $::kit_lib_dir/$name.gz
      }
    }
  }
  foreach macro $::kit_macros {
    lappend files $::kit_lib_dir/$macro.lib
  }
  return $files
}

# Cells
set kit_site       asap7sc7p5t
set kit_tap_cell   TAPCELL_ASAP7_75t_R
set kit_tie_high   {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low    {TIELOx1_ASAP7_75t_R L}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN and be swapped for
# SDFH after the floorplan. Scan flops and clock gates are placed by the
# flow or the RTL, never chosen by synthesis. The x1p and xp sizes are kept
# out to ease routing congestion, as the platform does.
set kit_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
