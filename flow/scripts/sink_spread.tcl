set corners [list $::env(CORNER)]
source flow/scripts/load.tcl
read_db $results/final/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing

# SPREAD
# The level's own share of the skew of clk, taken as flat timing takes it: latest minus earliest arrival of
# the rising edge over its register and SRAM clock pins, each pin midway between its early and late arrival.
set arrivals {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    error "sink spread: no arrival of clk at [get_full_name $pin]"
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "register"}]
  lappend arrivals [list [expr {($early + $late) / 2.0}] $kind [get_full_name $pin]]
}
if {![llength $arrivals]} {
  error "sink spread: no clock pin of clk"
}
set arrivals [lsort -real -index 0 $arrivals]

file mkdir $results/reports
set stream [open $results/reports/sink_spread_$::env(CORNER).rpt w]
puts $stream "kind sinks earliest_ps latest_ps spread_ps"
set groups [dict create all [lmap arrival $arrivals { lindex $arrival 0 }]]
foreach arrival $arrivals {
  dict lappend groups [lindex $arrival 1] [lindex $arrival 0]
}
dict for {kind times} $groups {
  puts $stream [format "%s %d %.1f %.1f %.1f" $kind [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
puts $stream "earliest [lindex $arrivals 0 2]"
puts $stream "latest [lindex $arrivals end 2]"
close $stream
set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
puts [format "sink spread: %s %.1f ps over %d pins" $::env(CORNER) $spread [llength $arrivals]]
