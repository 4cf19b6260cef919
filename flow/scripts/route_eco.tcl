set corners {ss ff}
source flow/scripts/load.tcl
source flow/wqe_cache/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
source flow/scripts/parasitics.tcl
set rules $::env(PLATFORM)/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $results/reports
eco_record $results/reports/route_eco.record
set record [eco_read_record $results/reports/route_eco.record]

# SLEW ON TEST CONTROL NETS
# The routed repair times the functional mode, where case analysis holds the scan enable, and left a scan
# enable net of the merge registers at 360 ps against the limit of 320 (a BUFx2 driving 95 um and 26
# loads). With the test controls switching, the driver of each net over the limit takes the next drive of
# its threshold until the net is under the limit less the slew margin. The clock network is held.
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set held [eco_hold_clock_network]
set sized [eco_size_slow_drivers [expr {$slew_margin / 100.0}]]
eco_release $held
puts "route_eco: $sized drivers of nets over the slew limit sized up"

# LEGALIZE AND ROUTE
# Only the sized cells move, and only the nets on them are routed again.
eco_legalize $record
global_connect
puts "route_eco: [eco_take_up $record] nets routed again"
eco_route $results/reports/route_eco.drc
write_db $results/13_route_eco.odb

# CHECKS
set violations [router_violations $results/reports/route_eco.drc_check]
set antennas [check_antennas -report_file $results/reports/route_eco.antenna]
puts "route_eco: router violations $violations, antenna violations $antennas"
set changes [eco_changes $record]
foreach kind {added removed resized moved clock} {
  puts "route_eco: [llength [dict get $changes $kind]] cells $kind"
}

extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set failures [report_stage route_eco]
if {$violations || $antennas} {
  lappend failures "$violations router violations, $antennas antenna violations"
}
if {[llength [dict get $changes clock]]} {
  lappend failures "clock cells changed: [join [lrange [dict get $changes clock] 0 9] {, }]"
}
if {[llength $failures]} {
  file rename -force $results/13_route_eco.odb $results/13_route_eco.failed.odb
  error "route_eco: [join $failures {; }]"
}
