source flow/scripts/load.tcl
read_db $results/8_repair.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

detailed_placement

# Legalizing moves the long-wire buffers of the repair, so setup is repaired once more on legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $results/reports/place_detail.placement
global_connect

finish_stage place_detail 9_place_detail
write_def $results/9_place_detail.def
write_verilog $results/9_place_detail.v
