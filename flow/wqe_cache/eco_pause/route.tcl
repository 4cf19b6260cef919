set corners {ss ff}
source flow/scripts/load.tcl
source flow/wqe_cache/eco_pause/settings.tcl
source flow/wqe_cache/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl
set record [eco_read_record $results/reports/base.record]
set ::eco_renamed [eco_read_record $results/reports/renamed]
set ::eco_clock_joins [eco_read_record $results/reports/joins]
set block [ord::get_db_block]
set rules $::env(PLATFORM)/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

# ROUTING
puts "eco_route: [eco_take_up $record] nets routed again, [eco_upper_layers $record $patch_long_net $patch_layers] of the new ones on $patch_layers"
eco_route $results/reports/eco_route.drc

# ROUTED REPAIR
# The new paths are sized and buffered once more on extracted wires, with the same scope and holds, and
# the nets that the repair changes are routed again.
set_opt_config -keep_port_buffers $keep_port_buffers -keep_logic 1 -copy_registers off -area_per_period $eco_area_per_period
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set scope [eco_added_scope $record]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -setup -setup_margin $eco_routed_setup_margin -skip_remap -skip_cell_moves -skip_placing_again \
  -skip_last_gasp
repair_timing -hold -hold_margin $eco_routed_hold_margin -hold_missed_only -skip_remap -skip_cell_moves \
  -skip_placing_again
eco_unlock $locked
eco_release $held
eco_legalize $record
global_connect
puts "eco_route: [eco_take_up $record] nets routed again after the repair"
eco_upper_layers $record $patch_long_net $patch_layers
eco_route $results/reports/eco_route.drc
write_db $results/12_route_detail.odb

# CHECKS
set violations [router_violations $results/reports/eco_route.drc_check]
set antennas [check_antennas -report_file $results/reports/eco_route.antenna]
puts "eco_route: router violations $violations, antenna violations $antennas"

extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set scope [eco_added_scope $record]
report_checks -path_delay max -through [get_nets [dict keys [lindex $scope 0]]] -group_path_count 20 -format end \
  -digits 1 > $results/reports/eco_route.paths
report_checks -path_delay min -through [get_nets [dict keys [lindex $scope 0]]] -group_path_count 20 -format end \
  -digits 1 -scene ff >> $results/reports/eco_route.paths
set failures [eco_report eco_route $record]
lappend failures {*}[report_stage eco_route]
lappend failures {*}[eco_timing_failures eco_route rdreq_* 0]
if {$violations} {
  lappend failures "$violations router violations"
}
if {$antennas} {
  lappend failures "$antennas antenna violations"
}
if {[llength $failures]} {
  file rename -force $results/12_route_detail.odb $results/12_route_detail.failed.odb
  error "eco_route: [join $failures {; }]"
}
