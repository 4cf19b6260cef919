set corners {ss ff}
source flow/scripts/load.tcl
source flow/wqe_cache/eco_rev_b/settings.tcl
source flow/wqe_cache/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl
source flow/scripts/pin_order.tcl
set record [eco_read_record $results/reports/rev_a.record]
set block [ord::get_db_block]

# PORT BRANCHES
set branch_nets {}
set outputs 0
set added 0
set removed 0
foreach name [ports $moved_pins] {
  if {[[$block findBTerm $name] getIoType] eq "OUTPUT"} {
    lassign [eco_output_branch $name] nets count gone
    incr outputs
  } else {
    lassign [eco_input_branch $name] nets count gone
  }
  incr added $count
  incr removed $gone
  lappend branch_nets {*}$nets
}
set stream [open $results/reports/eco_branch.nets w]
puts $stream [lmap net $branch_nets { $net getName }]
close $stream
if {[llength $branch_nets]} {
  set_net_routing -layers $branch_layers [lmap net $branch_nets { sta::db_to_sta_net $net }]
}
puts "eco_repair: $outputs outputs with chains of their own, $added cells added and $removed cells of old\
  paths removed, [llength $branch_nets] nets on $branch_layers"

# SCOPE
# Cells outside the paths of the changed ports, the registers and the clock network are held, so the
# repair can only buffer and size between those ports and their registers. No logic is rebuilt, so that
# revision A's logic stays as it is, and no register is copied.
set scope [eco_scope $eco_ports]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
set_opt_config -keep_port_buffers $keep_port_buffers -keep_logic 1 -copy_registers off -area_per_period $eco_area_per_period

# The port budgets count from the mean clock arrival on the same wires as the repair.
estimate_parasitics -placement
read_constraints $::env(SDC)
file mkdir $results/reports
set stream [open $results/reports/eco_repair.before w]
foreach corner $corners {
  puts $stream [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $stream [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
close $stream

# REPAIR
# Cells keep their places and the die is not placed again, and the clock tree is left as it is.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp
eco_unlock $locked
eco_release $held

# Hold is repaired on the paths of the moved ports alone, as in the routed repair.
set scope [eco_scope $moved_pins]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_remap -skip_cell_moves -skip_placing_again
eco_unlock $locked
eco_legalize $record
global_connect
eco_release $held

report_checks -path_delay max -to [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 \
  > $results/reports/eco_repair.ports
report_checks -path_delay max -from [get_ports $eco_ports] -group_path_count 20 -format end -digits 1 \
  >> $results/reports/eco_repair.ports

set failures [eco_report eco_repair $record]
lappend failures {*}[report_stage eco_repair]
if {[llength $failures]} {
  write_db $results/2_repair.failed.odb
  error "eco_repair: [join $failures {; }]"
}
write_db $results/2_repair.odb
