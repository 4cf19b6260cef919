source flow/scripts/load.tcl
read_db $results/$::env(INPUT)

# HAND-OFF PARASITICS
# The kit has one RC set, so one file serves every corner. A database that is routed only globally gets
# its parasitics estimated from the global routes, with a netlist written beside them. That estimate
# serves the flat timing in development only.
if {$::env(ESTIMATE)} {
  source flow/scripts/parasitics.tcl
  estimate_parasitics -global_routing -spef_file $::env(SPEF)
  write_verilog [file rootname $::env(SPEF)].v
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $::env(SPEF)
}
