set corners {ss ff}
source flow/scripts/load.tcl
source flow/wqe_cache/eco_rev_b/settings.tcl
source flow/wqe_cache/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl
set record [eco_read_record $results/reports/rev_a.record]
set block [ord::get_db_block]
set rules $::env(PLATFORM)/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

# The chains of the moved ports run on the upper layers: the nets that the repair stage listed, and nets
# between two buffers or inverters, one of them new, with a single load.
proc eco_branch_layers {record} {
  global results
  set block [ord::get_db_block]
  set cells [dict get $record cells]
  set stream [open $results/reports/eco_branch.nets]
  set nets [lmap name [read $stream] { if {[$block findNet $name] eq "NULL"} continue; set name }]
  close $stream
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    set new [lmap iterm [$net getITerms] { expr {![dict exists $cells [[$iterm getInst] getName]]} }]
    if {[llength [lsearch -all -regexp $masters {^(BUF|INV)}]] == 2 && 1 in $new && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets]} {
    set_net_routing -layers $::branch_layers [lmap name $nets { sta::db_to_sta_net [$block findNet $name] }]
  }
  return [llength $nets]
}

# ROUTING
puts "eco_route: [eco_take_up $record] nets routed again, [eco_branch_layers $record] of them on $branch_layers"
eco_route_held $results/reports/eco_route.drc

# ROUTED REPAIR
# The estimates of the repair stage leave the changed ports' paths near zero on extracted wires, so
# their cells are sized once more on the routed design, with the same scope and holds. Hold is repaired to
# revision A's routed margin on the paths of the moved ports alone, since revision A leaves the completion
# inputs a few ps under it and hold buffers on them, in a full strip, land far away. Paths elsewhere that
# the routing leaves late, and drivers of nets over the slew limit, are sized up with the clock network and
# the registers held. The nets that the repair changes are routed again.
set_opt_config -keep_port_buffers $keep_port_buffers -keep_logic 1 -copy_registers off -area_per_period $eco_area_per_period
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set scope [eco_scope $eco_ports]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -setup -setup_margin $eco_routed_setup_margin -skip_remap -skip_cell_moves -skip_placing_again \
  -skip_last_gasp
eco_unlock $locked
eco_release $held
set scope [eco_scope $moved_pins]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -hold -hold_margin $eco_routed_hold_margin -hold_missed_only -skip_remap -skip_cell_moves \
  -skip_placing_again
eco_unlock $locked
eco_release $held
# The completion inputs keep only a few ps of hold, since the ECO's clock arrivals there move by up to
# 4.6 ps: the paths of every ECO port under eco_port_hold_margin are padded to it.
set scope [eco_scope $eco_ports]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -hold -hold_margin $eco_port_hold_margin -hold_missed_only -skip_remap -skip_cell_moves \
  -skip_placing_again
eco_unlock $locked
eco_release $held
set held [eco_hold_clock_network]
puts "eco_route: [eco_size_late_paths $eco_size_target $eco_size_passes] cells of late paths sized up"
puts "eco_route: [eco_size_slow_drivers [expr {$slew_margin / 100.0}]] drivers of nets over the slew limit sized up"
eco_release $held
eco_legalize $record
global_connect
puts "eco_route: [eco_take_up $record] nets routed again after the repair, [eco_branch_layers $record] of them on $branch_layers"
eco_route_held $results/reports/eco_route.drc
write_db $results/12_route_detail.odb

# CHECKS
set violations [router_violations $results/reports/eco_route.drc_check]
set antennas [check_antennas -report_file $results/reports/eco_route.antenna]
puts "eco_route: router violations $violations, antenna violations $antennas"

extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
report_checks -path_delay max -to [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 \
  > $results/reports/eco_route.ports
report_checks -path_delay max -from [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 \
  >> $results/reports/eco_route.ports
report_checks -path_delay min -to [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 -scene ff \
  >> $results/reports/eco_route.ports
report_checks -path_delay min -from [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 -scene ff \
  >> $results/reports/eco_route.ports
set failures [eco_report eco_route $record]
lappend failures {*}[report_stage eco_route]
lappend failures {*}[eco_timing_failures eco_route $eco_ports $eco_port_setup_floor]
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
