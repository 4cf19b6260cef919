source flow/scripts/load.tcl
read_db $results/7_scan_stitch.odb
read_constraints $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $results/reports/place_detail.placement
global_connect

finish_stage place_detail 8_place_detail
write_def $results/8_place_detail.def
write_verilog $results/8_place_detail.v
