source flow/scripts/load.tcl
read_db $results/5_scan_swap.odb
read_constraints $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

finish_stage place_global 6_place_global
write_def $results/6_place_global.def
