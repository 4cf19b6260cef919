set corners {ss ff}
source flow/scripts/load.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

# FILL
# Every gap in the rows gets a filler or a decap cell, then the supplies are joined again.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/reports/final.placement

# The router checks the filled rows against the wires once more.
set violations [router_violations $results/reports/final.drc_check]
puts "final: router violations $violations"
if {$violations} {
  error "final: $violations router violations after fill"
}

# OUTPUTS
# Written before extraction, which drops the router's patches.
file mkdir $results/final
write_db $results/final/$top.odb
write_def $results/final/$top.def
write_verilog $results/final/$top.v

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
if {[info exists routed_constraints_extracted] && $routed_constraints_extracted} {
  read_constraints $::env(SDC)
}
set failures [report_stage final]
if {[llength $failures]} {
  file rename -force $results/final/$top.odb $results/final/$top.failed.odb
  error "final: [join $failures {; }]"
}
