set top wqe_fetch
set macro_masters {fakeram_256x128}
set partition_lefs {}
set partition_liberty {}

# FLOORPLAN
# Two pointer macro rows of 84 um around a midline band, the same height as a bank.
set core_rows 668
set core_margin 1.08
set utilization_target 0.54
set utilization_band 0.02
set macro_halo 1.08

# PINS
# Bank interfaces on the west and east bands, register access north, the rest south; first match counts.
set pin_layers_horizontal M4
set pin_layers_vertical {M3 M5}
set pin_sides {
  lkup_valid* {left right}
  resv_valid* {left right}
  resv_done* {left right}
  resv_grant* {left right}
  resv_victim* {left right}
  resv_ways_* {left right}
  lkup_queue* left
  lkup_index* left
  lkup_set* left
  lkup_flush left
  db_* left
  resv_* right
  cons_* right
  cfg_* top
  * bottom
}

# POWER GRID
set grid_script flow/scripts/partition_grid.tcl
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 1.08

# SCAN
set scan_chains {clk {0 1 2 3 4 5 6}}
set scan_chain_limit 1200
set synchronizer_first_stage {*.stage1*}

# PLACEMENT
set place_density 0.64

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
