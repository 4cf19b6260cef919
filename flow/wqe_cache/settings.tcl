set top wqe_cache
set macro_masters {}
set partition_lefs [lmap partition {wqe_bank wqe_fetch} { file join $::env(BUILD) $partition $partition.lef }]
set partition_liberty [lmap partition {wqe_bank wqe_fetch} { file join $::env(BUILD) $partition $partition.lib }]

# FLOORPLAN
# Banks in two columns of two around the center column, which holds the fetch partition at mid-height.
# The outline follows the partitions' abstracts: strips for the port registers on the west and east,
# strips north and south, and channels between partitions.
set core_margin 2.16
set west_strip 27.0
set east_strip 27.0
set north_strip 16.2
set south_strip 16.2
set channel 12.0
set macro_halo 2.16
set utilization_target 0.0
set utilization_band 1.0

# ECO REGION
# The southern quarter of the west strip holds spare cells, so that the revision B pins, their buffers
# and new flops fit without new clock cells.
set spare_cells {
  NAND2x1_ASAP7_75t_L 16
  NOR2x1_ASAP7_75t_L 16
  INVx2_ASAP7_75t_L 16
  BUFx4_ASAP7_75t_L 16
  AO22x1_ASAP7_75t_L 8
  DFFHQNx1_ASAP7_75t_L 16
}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_sides {
  db_* left
  rdreq_* left
  cpl_* left
  cons_* right
  desc_* right
  ahb_* top
  * bottom
}

# POWER GRID
set grid_script flow/wqe_cache/pdn.tcl

# SCAN
set scan_chains {clk {19 20 21 22 23 24 25 26} hclk {27}}
set scan_chain_limit 1200
set synchronizer_first_stage {*.stage1*}

# PLACEMENT
set place_density 0.55

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
