set corners {ss ff}
source flow/scripts/load.tcl
source flow/wqe_cache/eco_rev_b/settings.tcl
source flow/wqe_cache/eco_rev_b/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl
set record [eco_read_record $results/reports/rev_a.record]
set block [ord::get_db_block]

# TOUCHED NETS
# A net is routed again if it is new, connects other pins than in revision A, or reaches a cell that was
# added, moved or resized. Every other net keeps its wires, which the router loads as they are.
set changes [eco_changes $record]
set changed {}
foreach kind {added moved resized} {
  foreach name [dict get $changes $kind] {
    dict set changed $name 1
  }
}
set nets [dict get $record nets]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set reroute [expr {![dict exists $nets $name] || [eco_terms $net] ne [dict get $nets $name]}]
  foreach iterm [$net getITerms] {
    if {$reroute} break
    set reroute [dict exists $changed [[$iterm getInst] getName]]
  }
  if {!$reroute} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco_route: $touched nets routed again"

# ROUTING
lassign [split $signal_layers -] bottom_layer top_layer
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/eco_route.drc -verbose 1

# ROUTED REPAIR
# The estimates of the repair stage leave the changed ports' paths near zero on extracted wires, so
# their cells are sized once more on the routed design, with the same scope and holds. The repair takes
# up the wires of the nets it changes, and routing lays them again.
set rules $::env(PLATFORM)/rcx_patterns.rules
set scope [eco_scope $eco_ports]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
set_opt_config -keep_port_buffers $keep_port_buffers
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
repair_timing -setup -setup_margin $eco_routed_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
eco_unlock $locked
eco_legalize $record
global_connect
eco_release $held
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/eco_route.drc -verbose 1
write_db $results/12_route_detail.odb

# CHECKS
set violations [router_violations $results/reports/eco_route.drc_check]
set antennas [check_antennas -report_file $results/reports/eco_route.antenna]
puts "eco_route: router violations $violations, antenna violations $antennas"

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
read_constraints $::env(SDC)
report_checks -path_delay max -to [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 \
  > $results/reports/eco_route.ports
report_checks -path_delay max -from [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 \
  >> $results/reports/eco_route.ports
set failures [eco_report eco_route $record]
lappend failures {*}[report_stage eco_route]
if {$violations} {
  lappend failures "$violations router violations"
}
if {[llength $failures]} {
  file rename -force $results/12_route_detail.odb $results/12_route_detail.failed.odb
  error "eco_route: [join $failures {; }]"
}
