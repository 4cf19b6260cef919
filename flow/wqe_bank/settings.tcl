set top wqe_bank
set macro_masters {fakeram_256x128 fakeram7_64x28}
set partition_lefs {}
set partition_liberty {}

# FLOORPLAN
# Two macro rows of 84 um and a midline band of 12.36 um for the tag macros. The top's outline follows the
# bank's width at a fixed aspect, so the width sets the die area, and the bank's final utilization must stay
# within two points of 52%. At 0.52 with a core margin of 1.08 um the bank of the victim rule was 90.396 um
# wide and the die 119,568 um2, over its goal of 118,400. A taller bank of the same width gave the die back
# but took the top's channels (setup -32.9 ps at the top), and a target of 0.526 met the die (118,069 um2)
# at a final utilization of 54.07%. A margin of 0.54 um, two rows, keeps the core of 0.52 and narrows the
# die; the pins sit between the macros, which stand at the core's edges.
set core_rows 668
set core_margin 0.54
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
# The bank's three chains hold 3,619 flops; a fourth chain would change the ports of every partition copy.
set scan_chain_limit 1250
set synchronizer_first_stage {*.stage1*}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# Margins that place each SRAM's clock between the setup and the hold of its inputs, on the estimate before
# repair (see the SRAM taps of the tree stage).
set sram_setup_reserve 0
set sram_hold_reserve 15

# TIMING REPAIR
# Limits are repaired with the scan enable switching, since sign-off checks them in every mode, and every
# repair keeps the port buffers.
set switching_ports scan_en
set keep_port_buffers 1
# Hold is also repaired with the kit's delay cells, which the general list bars with every fractional drive.
# At the fast corner an HB4 gives 35 ps for 0.10 um2 against 14 ps for 0.07 um2 of a BUFx2, and the bank's
# hold cells went from 1,700 to 860.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold repair pads only the ends under the margin. By default it also padded ends that met it, and the
# routed repair of the fetch put 1,566 buffers on 228 failing ends, against 257 with this.
set hold_missed_only 1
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
