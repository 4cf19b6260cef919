# Data buses leave over the central column on the north and south edges; control interfaces use the
# midline band of the east edge, which faces the center column of the top.
lassign [macro_column_edges fakeram_256x128] west_inner east_inner band_bottom band_top
set west_inner [expr {$west_inner + 1.0}]
set east_inner [expr {$east_inner - 1.0}]
set middle [expr {($west_inner + $east_inner) / 2}]
# The band ends at the macro rows: beside a macro the core margin of 0.54 um leaves no way to a pin, and the
# router took the scan ports 170 um round (setup -61 ps). Its 141 pins then take every M4 track of the band
# rather than every second one (129 slots).

# NORTH EDGE
# Data of the upper macros (bits 511 to 256).
set_io_pin_constraint -group -order -region top:$west_inner-$middle \
  -pin_names [concat [bits fill_data 383 256] [bits beat_data 383 256]]
set_io_pin_constraint -group -order -region top:$middle-$east_inner \
  -pin_names [concat [bits fill_data 511 384] [bits beat_data 511 384]]

# SOUTH EDGE
# Data of the lower macros (bits 255 to 0).
set_io_pin_constraint -group -order -region bottom:$west_inner-$middle \
  -pin_names [concat [bits fill_data 127 0] [bits beat_data 127 0]]
set_io_pin_constraint -group -order -region bottom:$middle-$east_inner \
  -pin_names [concat [bits fill_data 255 128] [bits beat_data 255 128]]

# EAST EDGE
# Control interfaces in the band between the macro rows, then clock, reset and scan.
set_io_pin_constraint -group -order -region right:$band_bottom-$band_top -pin_names [concat [ports {
  lkup_* lres_* beat_valid beat_cancel evict_* fill_valid fill_ready fill_set* fill_way*
  resv_* cfg_evt_* clk rst_n bank_id* scan_en
}] [scan_pairs {0 1 2}]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks
