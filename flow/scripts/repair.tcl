source flow/scripts/load.tcl
read_db $results/7_scan_stitch.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

# BEFORE REPAIR
estimate_parasitics -placement
file mkdir $results/reports
set before [open $results/reports/repair.before w]
puts $before [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $before [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/repair.limits_before

# PORT BUFFERS
# Every port meets one buffer of its own, so the port sees a known load and drive whatever logic stands
# behind it. Setup repair takes out an input's buffer that does not pay for itself, which sign-off fails,
# so a level that sets keep_port_buffers has every later repair keep them.
if {[info exists keep_port_buffers]} {
  set_opt_config -keep_port_buffers $keep_port_buffers
}
buffer_ports

# ELECTRICAL LIMITS
repair_limits

# SETUP
estimate_parasitics -placement
repair_timing -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/repair.limits_after

finish_stage repair 8_repair
