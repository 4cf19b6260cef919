set top wqe_bank
set macro_masters {fakeram_256x128 fakeram7_64x28}
set partition_lefs {}
set partition_liberty {}

# FLOORPLAN
# Two macro rows of 84 um and a midline band of 12.36 um for the tag macros.
set core_rows 668
set core_margin 1.08
set utilization_target 0.52
set utilization_band 0.02
set macro_halo 1.08

# PINS
# Data buses leave over the central column, the rest through the east band; first match counts.
set pin_layers_horizontal M4
set pin_layers_vertical {M3 M5}
set pin_sides {
  fill_data* {top bottom}
  beat_data* {top bottom}
  * right
}

# POWER GRID
set grid_script flow/scripts/partition_grid.tcl
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 1.08

# SCAN
set scan_chains {clk {0 1 2}}
set scan_chain_limit 1200
set synchronizer_first_stage {*.stage1*}

# PLACEMENT
set place_density 0.62

# TIMING REPAIR
# Limits are repaired with the scan enable switching, since sign-off checks them in every mode, and every
# repair keeps the port buffers.
set switching_ports scan_en
set keep_port_buffers 1
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so the routed repair keeps
# 12 ps in hand.
set routed_hold_margin 12

# PARASITICS
set signal_wire_layers {M2 M3}
set clock_wire_layer M5

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
