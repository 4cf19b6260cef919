set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set estimate $::env(ESTIMATE)
set_thread_count $::env(THREADS)
file mkdir $reports

# FIGURES AND RESULT
# The result is the last figure. A run on the top's estimated wires ends as ESTIMATE, never as PASS.
set failures 0

proc figure {name value} {
  puts "flat: $name $::mode $::corner $value"
}

proc failure {message} {
  incr ::failures
  puts "error: $message"
}

proc finish {} {
  if {$::failures} {
    figure result FAIL
    exit 1
  }
  if {$::estimate} {
    figure result ESTIMATE
    exit 2
  }
  figure result PASS
  exit 0
}

proc stop {message} {
  failure $message
  finish
}

figure top_wires [expr {$estimate ? "estimate" : "extracted"}]

# INPUTS
# Each SPEF item is FILE for the top or INSTANCE=FILE for a partition copy.
set parasitics {}
foreach item $::env(SPEF) {
  if {[string first = $item] < 0} {
    set item $top=$item
  }
  lappend parasitics {*}[split $item =]
}
set liberty_files $::env(LIBERTY_[string toupper $corner])
foreach file [concat $liberty_files $::env(NETLISTS) [dict values $parasitics] $::env(SDC)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# LIBRARIES AND NETLISTS
foreach file $liberty_files {
  if {[catch {read_liberty $file} message]} {
    stop "cannot read $file: $message"
  }
}
foreach file $::env(NETLISTS) {
  if {[catch {read_verilog $file} message]} {
    stop "cannot read $file: $message"
  }
}
# The hierarchy is kept, since read_spef -path needs each partition copy's ports.
if {[catch {link_design -hier $top} linked] || !$linked} {
  stop "cannot link $top: $linked"
}

# Fill, decap and tap cells have no timing view and become empty boxes without pins. A cell with pins and
# no timing view is a gap in the timing.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances without a timing view: [join [lrange $unlinked 0 9] {, }]"
}
dict for {level file} $parasitics {
  if {$level eq $top} continue
  set cell [get_cells -quiet $level]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    stop "$top has no partition copy $level for $file"
  }
}

# PARASITICS
# The parasitics come before the constraints, since the port delays take the mean clock arrival at the
# registers as it stands when the constraints are read. A warning while a file is read means that it does
# not fit the netlist, such as a net without one of the pins that the file gives it.
set warnings {}
set report [open $reports/parasitics.rpt w]
dict for {level file} $parasitics {
  set path [expr {$level eq $top ? {} : [list -path $level]}]
  if {[catch {with_output_to_variable messages { read_spef {*}$path $file }} message]} {
    stop "cannot read $file for $level: $message"
  }
  puts -nonewline $report $messages
  dict set warnings $level [regexp -all -line {^\[(WARNING|ERROR) } $messages]
}
close $report

# ANNOTATION
# Drivers without parasitics, or with only a part of their net, are counted by the level that holds them:
# the top or one of its partition copies. A driver whose net has no load is left out, since unused SRAM
# outputs and spare cells drive nothing.
set levels [lmap cell [get_cells -filter "is_hierarchical == true" *] { get_full_name $cell }]

proc level_of {name} {
  foreach level $::levels {
    if {[string first $level/ $name] == 0} {
      return $level
    }
  }
  return $::top
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    stop "unread annotation line '$line'"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
set file [open $reports/unannotated.rpt w]
puts $file [join $unannotated \n]
close $file

set by_level [dict create $top 0]
foreach level $levels {
  dict set by_level $level 0
}
foreach name $unannotated {
  dict incr by_level [level_of $name]
}
figure unannotated_nets [llength $unannotated]
dict for {level count} $by_level {
  figure unannotated_nets.$level $count
}
dict for {level count} $warnings {
  figure spef_warnings.$level $count
}
set counts [lmap {level count} $by_level { if {$count} { string cat "$level $count" } else continue }]
if {[llength $counts]} {
  failure "nets without parasitics, by level: [join $counts {, }] (listed in $reports/unannotated.rpt)"
}
set counts [lmap {level count} $warnings { if {$count} { string cat "$level $count" } else continue }]
if {[llength $counts]} {
  failure "parasitics that do not fit the netlist, warnings by level: [join $counts {, }] (listed in $reports/parasitics.rpt)"
}
# Timing on missing or misfitting parasitics would mislead, so the run ends here.
if {$failures} {
  finish
}

# CONSTRAINTS
source flow/scripts/checks.tcl
set ::clock_tree_built 1
if {[catch {read_constraints $::env(SDC)} message]} {
  stop $message
}
if {[llength $::unmatched_constraints]} {
  failure "constraints that match nothing: [join $::unmatched_constraints {; }]"
}
set_propagated_clock [all_clocks]

# UNTIMED PINS
# A register that no clock reaches, or an endpoint without a check, would drop out of every figure below.
# An input port that nothing reads is listed too, and so is an endpoint that a set_max_delay alone bounds,
# which has a required time.
check_setup -verbose -no_clock -unconstrained_endpoints > $reports/untimed.rpt
set stream [open $reports/untimed.rpt]
set untimed {}
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^(Warning: |\[(INFO|WARNING) )} $name]} continue
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
    if {[llength $object] && [get_property $object direction] eq "input"} continue
  }
  if {![llength $object]} {
    stop "unread line '$line' in $reports/untimed.rpt"
  }
  if {abs([get_property $object slack_max]) < 1e20} continue
  lappend untimed $name
}
close $stream
figure untimed_pins [llength $untimed]
if {[llength $untimed]} {
  failure "[llength $untimed] pins without a clock or a timing check, first [lindex $untimed 0] (listed in $reports/untimed.rpt)"
}

# SETUP AND HOLD
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {abs($worst) > 1e20} {
    failure "no $check paths"
    continue
  }
  figure ${check}_wns_ps [format %.1f $worst]
  figure ${check}_tns_ps [format %.1f [sta::total_negative_slack -$side]]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]
  if {$worst < 0} {
    failure [format "%s slack %.1f ps" $check $worst]
  }
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/$check.rpt
  report_checks -path_delay $side -format full_clock_expanded -digits 1
}

# CLOCK SKEW
# The skew of clk is global: the latest minus the earliest arrival of its rising edge over every register
# and SRAM clock pin of the top and of every partition copy, not the skew between launch and capture pairs.
# Each pin's arrival is taken midway between its early and its late arrival, which takes out the OCV derates
# and the spread of the library's pin capacitances, so the figure is the imbalance of the tree itself. The
# derated extremes follow in skew.rpt for comparison. The target check judges the figure.
if {[llength [all_registers -fall_clock clk -clock_pins]]} {
  failure "registers on the falling edge of clk, which the skew leaves out"
}
set arrivals {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    failure "no arrival of clk at $name"
    continue
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "register"}]
  lappend arrivals [list [expr {($early + $late) / 2.0}] $name $kind]
}
set arrivals [lsort -real -index 0 $arrivals]
figure clock_sinks [llength $arrivals]
if {![llength $arrivals]} {
  stop "no register clock pin of clk"
}
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
figure skew_ps [format %.1f $skew]
puts [format "note: earliest %.1f ps at %s, latest %.1f ps at %s" $earliest $earliest_pin $latest $latest_pin]

set file [open $reports/skew.rpt w]
puts $file "level kind sinks earliest_ps latest_ps spread_ps"
set groups {}
foreach arrival $arrivals {
  lassign $arrival time name kind
  dict lappend groups [list [level_of $name] $kind] $time
}
dict for {group times} $groups {
  puts $file [format "%s %s %d %.1f %.1f %.1f" {*}$group [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
close $file
report_clock_latency -clock clk -digits 1 >> $reports/skew.rpt

# RESULT
finish
