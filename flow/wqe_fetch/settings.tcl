set top wqe_fetch
set macro_masters {fakeram_256x128}
set partition_lefs {}
set partition_liberty {}

# FLOORPLAN
# The width is set by the top's outline. Two bank columns of 88.9 um, two 12 um channels, two 6 um port
# strips and the 2.2 um die margins leave 82.2 um of a 300 um wide die for the fetch, so its core is 80 um
# wide. The height follows from the area at 54% of the finished partition. The pointer macros stand in two
# rows of two at the corners, around the logic.
set core_width 80.028
set core_margin 1.08
set utilization_target 0.54
set utilization_band 0.02
# In fetch run r3 (93e59c4) timing repair, hold cells, the clock tree and the port buffers added 627 um2
# to 6,841 um2 of synthesized cells at scan size, so 9.2%, and its core, sized without this allowance,
# ended at 56.5%.
set cell_growth 0.092
set macro_halo 1.08

# PINS
# Bank interfaces on the west and east bands, register access north, the rest south; first match counts.
set pin_layers_horizontal M4
# The south edge holds 136 pins in 42 um; on M5 they packed against the supply straps, which reach the
# die edge there, and left 90 router markers that no round cleared.
set pin_layers_vertical M3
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
  lkup_empty left
  db_* left
  resv_* right
  cons_* right
  cfg_* top
  {scan_*\[[4-6]\]} top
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
# At 0.64 the cells gathered in the middle, global routing found 13.5% of the die over what the router can
# fill, and the detours left setup at -145 ps after routing. At 0.50 that share is 7.6% and setup is met.
set place_density 0.50

# The lookup outputs leave the consume front at mid-height and the tracker answers leave the trackers for
# the south edge, and the event outputs leave their units for the north edge, so their registers stand at
# the pins. Placed with its logic, the trk_hit register once sat 146 um from its pin and the tracker
# answers missed their output budget by up to 22 ps.
set pin_registers {lkup_req lkup_count* lkup_counted cfg_evt_* trk_hit trk_bank* trk_set* trk_way*}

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
# The scan enable tree is repaired after routing as well. With the case analysis in place the routed repair
# read 246 ps at the far end of a 32-load scan enable net that sign-off read at 352 ps against 320 ps.
set routed_switching_repair 1
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so the routed repair keeps
# 12 ps in hand.
set routed_hold_margin 12
# The routed repair keeps setup slack in hand as well. At +6.4 ps of sign-off setup (run 47) the SS view's
# minimum period came out at 1,000.3 ps, which fails the top's period check, so 15 ps are kept.
set routed_setup_margin 15

# PARASITICS
set signal_wire_layers {M2 M3}
set clock_wire_layer M5

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
