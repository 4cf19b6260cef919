set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/scripts/load.tcl
read_db $results/final/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

# One corner is loaded, since with several every view takes the slow clock-to-output. The constraints are
# read with TIMING_VIEWS set, so no port driver is counted into the arcs.
if {![info exists ::env(TIMING_VIEWS)] || $::env(TIMING_VIEWS) != 1} {
  error "views: TIMING_VIEWS is not set, so the ports would have a driving cell"
}
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
write_timing_model -library_name ${top}_$corner $results/final/${top}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/final/$top.lef
}
