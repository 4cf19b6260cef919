# KIT
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}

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

# CLOCK TREE
# LVT buffers only, so the tree shares the threshold of the registers; the skew bound keeps the builder
# from spending skew on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_L
# No SRAM is clocked more than this ahead of the mean register arrival of its partition. A data SRAM of the
# bank, left to its input margins alone, led by up to 102 ps, and flat timing read 137.5 ps of skew over
# the hierarchy at SS against a budget of 100 ps.
set sram_lead_limit 40

# TIMING REPAIR
# Hold is repaired behind the tree on estimated wires, with a small margin: at 25 ps the margin alone
# asked for buffers on 2,800 register paths of the bank that met hold.
set hold_margin 10
set routed_hold_margin 8
# Percent of the slew limit kept in hand behind the tree: the first routed bank missed the 320 ps limit
# by 38 ps on a net of 13 inverters that its estimate had passed.
set slew_margin 15

# FILL
# Each threshold has its own fillers, since a filler continues the implant of its neighbors.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
