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

# SCOPE
# Only the new cells and the nets that they or the renamed spare flops touch may change. Every base cell,
# the registers and the clock network are held, and no logic is rebuilt.
set scope [eco_added_scope $record]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
set_opt_config -keep_port_buffers $keep_port_buffers -keep_logic 1 -copy_registers off -area_per_period $eco_area_per_period
puts "eco_repair: [dict size [lindex $scope 0]] nets and [dict size [lindex $scope 1]] cells in scope,\
  [eco_upper_layers $record $patch_long_net $patch_layers] long new nets on $patch_layers"

estimate_parasitics -placement
read_constraints $::env(SDC)
set stream [open $results/reports/eco_repair.before w]
foreach corner $corners {
  puts $stream [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $stream [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
close $stream

# REPAIR
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_remap -skip_cell_moves -skip_placing_again
eco_unlock $locked
eco_legalize $record
global_connect
eco_release $held

set stream [open $results/reports/eco_repair.after w]
foreach corner $corners {
  puts $stream [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $stream [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
close $stream
report_checks -path_delay max -through [get_nets [dict keys [lindex $scope 0]]] -group_path_count 20 -format end -digits 1 \
  > $results/reports/eco_repair.paths

set failures [eco_report eco_repair $record]
lappend failures {*}[report_stage eco_repair]
if {[llength $failures]} {
  write_db $results/2_repair.failed.odb
  error "eco_repair: [join $failures {; }]"
}
write_db $results/2_repair.odb
