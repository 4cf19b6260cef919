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

# FINAL COUNT AND PINS
# No pin moves: every pin keeps its shapes and status.
set failures [eco_report eco_final $record]
lappend failures {*}[eco_pin_failures $record {}]

# CLOCK NETWORK
# The router may move a few clock wires to make way, so the wires that differ from the base are
# counted, and every register's clock arrival must stay within the tolerance of the base's, the latest
# at SS and the earliest at FF.
set changed [eco_clock_wire_changes $record]
puts "eco_check: wires of [llength $changed] clock nets differ from $eco_base_label"
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
read_constraints $::env(SDC)
set stream [open $results/reports/base.clocks]
set before [read $stream]
close $stream
set after [eco_clock_arrivals]

# The registers on a leaf that a new register joins are judged apart, since that leaf takes one more
# sink and is routed again.
set block [ord::get_db_block]
set joined_leaves {}
foreach name $::eco_clock_joins {
  lappend joined_leaves [[[$block findInst $name] findITerm CLK] getNet]
}
set shift 0.0
set worst {}
set leaf_shift 0.0
set leaf_worst {}
dict for {pin arrivals} $before {
  regexp {^(.*)/([^/]+)$} $pin match cell clock_pin
  set inst [$block findInst [eco_new_name $cell]]
  set on_leaf [expr {$inst ne "NULL" && [$inst findITerm $clock_pin] ne "NULL" && [[$inst findITerm $clock_pin] getNet] in $joined_leaves}]
  foreach was $arrivals now [dict get $after [eco_new_name $cell]/$clock_pin] {
    if {$on_leaf} {
      if {abs($now - $was) > abs($leaf_shift)} {
        set leaf_shift [expr {$now - $was}]
        set leaf_worst $pin
      }
    } elseif {abs($now - $was) > abs($shift)} {
      set shift [expr {$now - $was}]
      set worst $pin
    }
  }
}
set stream [open $results/reports/eco_final.clocks w]
puts $stream [format "clock_nets_rewired %d" [llength $changed]]
puts $stream [format "clock_arrival_shift_ps %.1f %s" $shift $worst]
puts $stream [format "joined_leaf_arrival_shift_ps %.1f %s" $leaf_shift $leaf_worst]
foreach name $changed {
  puts $stream "rewired $name"
}
close $stream
puts [format "eco_check: clock arrivals within %.1f ps of %s's, the most at %s" $shift $eco_base_label $worst]
puts [format "eco_check: on the joined leaves within %.1f ps, the most at %s" $leaf_shift $leaf_worst]
if {abs($shift) > $eco_clock_tolerance} {
  lappend failures [format "clock arrival at %s moved %.1f ps from %s's" $worst $shift $eco_base_label]
}
if {abs($leaf_shift) > $eco_joined_leaf_tolerance} {
  lappend failures [format "clock arrival at %s on a joined leaf moved %.1f ps from %s's" $leaf_worst $leaf_shift $eco_base_label]
}

# TIMING
lappend failures {*}[eco_timing_failures eco_final rdreq_* 0]

if {[llength $failures]} {
  file delete $results/reports/eco_final.eco
  error "eco_check: [join $failures {; }]"
}
