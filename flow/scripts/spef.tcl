source flow/scripts/load.tcl
read_db $results/$::env(INPUT)

# ESTIMATED PARASITICS
# A database that is routed only globally gets its parasitics estimated from the global routes, with a
# netlist written beside them. That estimate serves the flat timing in development only.
source flow/scripts/parasitics.tcl
estimate_parasitics -global_routing -spef_file $::env(SPEF)
write_verilog [file rootname $::env(SPEF)].v
