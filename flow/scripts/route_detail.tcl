set corners {ss ff}
source flow/scripts/load.tcl
read_db $results/11_route_global.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/route_detail.drc -verbose 1

# ROUTED REPAIR
# Hold comes out some 10 ps worse on extracted wires than behind the tree, mostly at the SRAM inputs, and
# long repair nets come out slower, so the routed design is repaired to the margins once more.
set rules $::env(PLATFORM)/rcx_patterns.rules
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
# A level may give the limit repair options of its own (routed_design_options) and keep setup slack in
# hand against sign-off's extraction (routed_setup_margin).
set design_options [list -slew_margin $slew_margin]
if {[info exists routed_design_options]} {
  lappend design_options {*}$routed_design_options
}
# A level that sets routed_constraints_extracted reads its constraints again on extracted wires, since its
# port delays count from the mean clock arrival that the constraints take when they are read.
if {[info exists routed_constraints_extracted] && $routed_constraints_extracted} {
  extract_parasitics -ext_model_file $rules -for_timing
  read_constraints $::env(SDC)
}
set repair_options [list -hold_margin $routed_hold_margin -design_args $design_options \
  -extract_args [list -ext_model_file $rules] -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]]
if {[info exists routed_setup_margin]} {
  lappend repair_options -setup_margin $routed_setup_margin
}
if {[info exists hold_missed_only] && $hold_missed_only} {
  lappend repair_options -hold_args -hold_missed_only
}
# The case analysis that holds the switching ports gives their nets no slew in the timer, so a level that sets
# routed_switching_repair lifts it for the routed repair, as sign-off checks the limits in every mode.
set lift_case [expr {[info exists routed_switching_repair] && $routed_switching_repair}]
if {$lift_case} {
  unset_case_analysis [get_ports $switching_ports]
}
repair_routed_timing {*}$repair_options
if {$lift_case} {
  read_constraints $::env(SDC)
}

# ROUTER MARKERS
# The routed repair's rounds route their changes again, and the top's run 51 ended with one short between
# a changed net and its neighbour. The nets that the markers name lose their wires and are routed again,
# up to three times.
set violations [router_violations $results/reports/route_detail.drc_check]
for {set round 1} {$violations && $round <= 3} {incr round} {
  set stream [open $results/reports/route_detail.drc_check]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  set taken 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  if {!$taken} break
  global_route -allow_congestion
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/route_detail.drc -verbose 1
  set violations [router_violations $results/reports/route_detail.drc_check]
  puts "route_detail: $taken nets routed again, router violations $violations"
}

# The database is written before extraction, which drops the router's patches.
write_db $results/12_route_detail.odb

# CHECKS
set violations [router_violations $results/reports/route_detail.drc_check]
set antennas [check_antennas -report_file $results/reports/route_detail.antenna]
set stream [open $results/reports/route_detail.drc_count w]
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antennas"
close $stream
puts "route_detail: router violations $violations, antenna violations $antennas"

extract_parasitics -ext_model_file $rules -for_timing
report_clock_skew -digits 1 > $results/reports/route_detail.skew
set failures [report_stage route_detail]
if {$violations} {
  lappend failures "$violations router violations"
}
if {[llength $failures]} {
  file rename -force $results/12_route_detail.odb $results/12_route_detail.failed.odb
  error "route_detail: [join $failures {; }]"
}
