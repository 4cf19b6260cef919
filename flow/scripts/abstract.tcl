source flow/scripts/load.tcl
read_db $results/9_place_detail.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

# The view is written without the port driver, which would be counted into every arc, and from the
# placed database with estimated wires; it is an estimate until the block is routed.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/$top.lef
write_timing_model -library_name $top $results/$top.lib
