# KIT
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set hold_buffer BUFx2_ASAP7_75t_L

# LIBRARIES
set technology_lef $::env(PLATFORM)/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { file join $::env(PLATFORM) lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lef_dir $::env(PLATFORM)/lef

# SCAN
# Plain flop and its scan twin. Both have only QN, so every scan stage inverts.
set scan_flop_pattern SDF*
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# PLACEMENT
set place_seed 1
