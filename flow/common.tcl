# ==========================================================================
# common.tcl: ASAP7 kit settings shared by every stage
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Threshold flavours by Liberty tag and LEF tag
set vt_lef_tag(LVT)  L
set vt_lef_tag(RVT)  R
set vt_lef_tag(SLVT) SL
set vt_all           {LVT RVT SLVT}

proc kit_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_all {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_$vt_lef_tag($vt)_1x_220121a.lef
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Fractional drives crowd pin access, so the kit's own flow bars them too.
# DFFHQx4 has no scan twin, and the scan twins only come in by the swap.
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*
  SDF*  ICG*  DFFHQx4*  DFFL*  DFFASR*  DHL*  DLL*
}

set site          asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set scan_buffer   BUFx4_ASAP7_75t_R

# Flop to scan flop, same drive and threshold; both have only QN
set scan_swap_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$}
set scan_swap_master  {SDFHx%s_ASAP7_75t_%s}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Corners that repair and the reports time once the tree is built
set repair_corners {SS FF}

# --------------------------------------------------------------------------
# Layout views
# --------------------------------------------------------------------------

set klayout_tech  $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_all {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_$vt_lef_tag($vt)_220121a.gds
}

# Fillers of every flavour, since a gap takes the implant of its row
set fill_cells {}
foreach vt $vt_all {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt_lef_tag($vt)
  }
}
