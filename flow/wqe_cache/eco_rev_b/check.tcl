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

# FINAL COUNT AND PINS
set failures [eco_report eco_final $record]
lassign [eco_moved_plan $moved_pin_file $moved_pins] region order
lappend failures {*}[eco_pin_failures $record $order]
lappend failures {*}[eco_pin_place_failures $record $region $order]

# CLOCK NETWORK
# The router may move a few clock wires to make way, so the wires that differ from revision A are
# counted, and every register's clock arrival must stay within the tolerance of revision A's, the latest
# at SS and the earliest at FF.
set changed [eco_clock_wire_changes $record]
puts "eco_check: wires of [llength $changed] clock nets differ from revision A"
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
read_constraints $::env(SDC)
set stream [open $results/reports/rev_a.clocks]
set before [read $stream]
close $stream
set after [eco_clock_arrivals]
set shift 0.0
set worst {}
dict for {pin arrivals} $before {
  foreach was $arrivals now [dict get $after $pin] {
    if {abs($now - $was) > abs($shift)} {
      set shift [expr {$now - $was}]
      set worst $pin
    }
  }
}
set stream [open $results/reports/eco_final.clocks w]
puts $stream [format "clock_nets_rewired %d" [llength $changed]]
puts $stream [format "clock_arrival_shift_ps %.1f %s" $shift $worst]
foreach name $changed {
  puts $stream "rewired $name"
}
close $stream
puts [format "eco_check: clock arrivals within %.1f ps of revision A's, the most at %s" $shift $worst]
if {abs($shift) > $eco_clock_tolerance} {
  lappend failures [format "clock arrival at %s moved %.1f ps from revision A's" $worst $shift]
}

# TIMING
lappend failures {*}[eco_timing_failures eco_final $eco_ports $eco_port_setup_floor]

if {[llength $failures]} {
  file delete $results/reports/eco_final.eco
  error "eco_check: [join $failures {; }]"
}
