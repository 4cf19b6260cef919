# Revision A. The west edge carries doorbells at the top, completions in two groups around the host
# read requests at mid-height, and leaves its southern quarter free. The east edge carries consume
# requests at mid-height between the two halves of the descriptor bus. The bus slave's pins sit north
# above the center column, clock, resets, test and scan south below it.
set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
set fetch [[$block findInst [get_full_name [get_cells -filter "ref_name == wqe_fetch"]]] getBBox]
set center_west [expr {[$fetch xMin] / double([$block getDbUnitsPerMicron])}]
set center_east [expr {[$fetch xMax] / double([$block getDbUnitsPerMicron])}]

proc span {low high} {
  format "%.2f-%.2f" [expr {$low * $::height}] [expr {$high * $::height}]
}

# WEST EDGE
set_io_pin_constraint -group -order -region left:[span 0.88 0.98] -pin_names [ports {db_*}]
set_io_pin_constraint -group -order -region left:[span 0.56 0.86] \
  -pin_names [concat [ports {cpl_valid cpl_tag* cpl_beat* cpl_credit}] [bits cpl_data 511 256]]
set_io_pin_constraint -group -order -region left:[span 0.46 0.54] -pin_names [ports {rdreq_*}]
set_io_pin_constraint -group -order -region left:[span 0.27 0.45] -pin_names [bits cpl_data 255 0]

# EAST EDGE
set_io_pin_constraint -group -order -region right:[span 0.56 0.90] \
  -pin_names [concat [ports {desc_resp desc_hit desc_valid desc_last desc_queue*}] [bits desc_data 511 256]]
set_io_pin_constraint -group -order -region right:[span 0.46 0.54] -pin_names [ports {cons_*}]
set_io_pin_constraint -group -order -region right:[span 0.10 0.45] -pin_names [bits desc_data 255 0]

# NORTH EDGE
set_io_pin_constraint -group -order -region top:$center_west-$center_east -pin_names [ports {hclk hresetn ahb_*}]

# SOUTH EDGE
# Clock, resets and test sit below the center column. Each scan input lies beside its output, and the
# partitions' pairs lie below their own columns, so that chains start and end near their flops. The top's
# own pairs follow its flops: the west strip and channel hold the port registers and the completion
# buffer, about 60% of them.
proc column {instances} {
  set dbu [$::block getDbUnitsPerMicron]
  set west 1e9
  set east 0
  foreach name $instances {
    set box [[$::block findInst $name] getBBox]
    set west [expr {min($west, [$box xMin] / double($dbu))}]
    set east [expr {max($east, [$box xMax] / double($dbu))}]
  }
  format "%.2f-%.2f" $west $east
}

set_io_pin_constraint -group -order -region bottom:[column {u_bank0 u_bank2}] \
  -pin_names [scan_pairs {19 20 21 0 1 2 6 7 8 22 23}]
set_io_pin_constraint -group -order -region bottom:$center_west-$center_east \
  -pin_names [concat [scan_pairs {24 12 13 14}] [ports {clk rst_n test_mode scan_en}] [scan_pairs {15 16 17 18 27 25}]]
set_io_pin_constraint -group -order -region bottom:[column {u_bank1 u_bank3}] \
  -pin_names [scan_pairs {3 4 5 9 10 11 26}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
