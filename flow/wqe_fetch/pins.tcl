# The fetch sits in the center column of the top between the bank columns: banks 0 and 2 to the west,
# 1 and 3 to the east. Bank interfaces use the midline bands of the west and east edges, register access
# leaves north toward the bus slave, and commits, trackers, host reads, clock and scan leave south.
lassign [macro_column_edges fakeram_256x128] west_inner east_inner band_bottom band_top
set west_inner [expr {$west_inner + 1.0}]
set east_inner [expr {$east_inner - 1.0}]
set band_bottom [expr {$band_bottom - 6.0}]
set band_top [expr {$band_top + 6.0}]

# WEST EDGE
set_io_pin_constraint -group -order -region left:$band_bottom-$band_top -pin_names [concat \
  [ports {db_* lkup_flush lkup_empty lkup_queue* lkup_index* lkup_set*}] \
  {lkup_valid[0] resv_valid[0] resv_done[0] resv_grant[0] resv_victim[0]} [ports {resv_ways_0* resv_victim_queue_0*}] \
  {lkup_valid[2] resv_valid[2] resv_done[2] resv_grant[2] resv_victim[2]} [ports {resv_ways_2* resv_victim_queue_2*}]]

# EAST EDGE
set_io_pin_constraint -group -order -region right:$band_bottom-$band_top -pin_names [concat \
  [ports {cons_* resv_queue* resv_index* resv_set* resv_count* resv_evict}] \
  {lkup_valid[1] resv_valid[1] resv_done[1] resv_grant[1] resv_victim[1]} [ports {resv_ways_1* resv_victim_queue_1*}] \
  {lkup_valid[3] resv_valid[3] resv_done[3] resv_grant[3] resv_victim[3]} [ports {resv_ways_3* resv_victim_queue_3*}]]

# NORTH EDGE
# Chains of the upper half start and end here, those of the lower half on the south edge.
set_io_pin_constraint -group -order -region top:$west_inner-$east_inner -pin_names [concat [ports {cfg_*}] [scan_pairs {4 5 6}]]

# SOUTH EDGE
set_io_pin_constraint -group -order -region bottom:$west_inner-$east_inner -pin_names [concat \
  [ports {rdreq_* trk_* cmt_* lkup_req}] [bits lkup_count 2 0] [ports {lkup_counted clk rst_n scan_en}] [scan_pairs {0 1 2 3}]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
