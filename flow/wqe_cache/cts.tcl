# TREE
# Each partition's view carries the clock tree inside it as its clock pin's insertion delay, and the tree
# builder drives each partition pin that much ahead of the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones

# Earliest and latest register of a partition's tree, from its view at the corner, at the sharpest edge.
proc tree_delays {partition corner} {
  set liberty [lindex [dict get $::partition_corner_liberty $corner] [lsearch -exact $::partitions $partition]]
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $type]
    if {![regexp $pattern $text -> delay]} {
      error "cts: no $type in $liberty"
    }
    lappend delays $delay
  }
  return $delays
}

# Clock arrivals without derates, so that the top's tree and the partitions' views are read alike. Both
# corners are loaded: the latest arrival is the one at SS, the earliest the one at FF.
proc clock_arrival {pin corner} {
  get_property $pin [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
}

# For each corner, the mean arrival at the top's registers and, for every partition, the arrival at its pin
# with the earliest and latest register and the offset of its registers' mean from the top's mean.
proc hierarchy_arrivals {clock} {
  set arrivals {}
  foreach corner {ss ff} {
    set top {}
    set partition_pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master in $::partitions} {
        lappend partition_pins $pin $master
      } else {
        lappend top [clock_arrival $pin $corner]
      }
    }
    set top [lsort -real $top]
    set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    dict set arrivals $corner top [list [lindex $top 0] $mean [lindex $top end]]
    foreach {pin master} $partition_pins {
      set arrival [clock_arrival $pin $corner]
      lassign [tree_delays $master $corner] early late
      set offset [expr {$arrival + ($early + $late) / 2.0 - $mean}]
      dict set arrivals $corner [get_full_name $pin] [list $arrival [expr {$arrival + $early}] [expr {$arrival + $late}] $offset]
    }
  }
  return $arrivals
}

# Larger of the two corners' offsets of a partition's registers from the top's.
proc imbalance {arrivals pin} {
  expr {max(abs([lindex [dict get $arrivals ss $pin] 3]), abs([lindex [dict get $arrivals ff $pin] 3]))}
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
set arrivals [hierarchy_arrivals clk]

# TRIM
# The partitions' trees and the top's do not scale alike from SS to FF, so the builder leaves the
# partitions' registers early at one corner when it balances them at the other. Each partition pin takes
# buffers ahead of it while that brings its registers nearer to the top's at the worse corner.
set trim_buffer [lindex $clock_buffers 0]
foreach pin [dict keys [dict get $arrivals ss]] {
  if {$pin eq "top"} continue
  set name [regsub -all {[^A-Za-z0-9]+} $pin _]
  for {set count 0} {$count < $trim_buffer_limit} {incr count} {
    set before [imbalance $arrivals $pin]
    begin_trial
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set location [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $pin] -location $location \
      -buffer_name clkbuf_trim_${name}_$count -net_name clknet_trim_${name}_$count
    estimate_parasitics -placement
    set trial [hierarchy_arrivals clk]
    if {[imbalance $trial $pin] >= $before} {
      end_trial -undo
      break
    }
    end_trial -keep
    set arrivals $trial
  }
  puts [format "cts: %s takes %d trim buffers" $pin $count]
}
detailed_placement
estimate_parasitics -placement
set arrivals [hierarchy_arrivals clk]

# HIERARCHY SKEW
# The spread from the earliest to the latest register of clk, the top's and the partitions' alike.
set stream [open $results/reports/cts.hierarchy w]
set failures {}
foreach corner {ss ff} {
  lassign [dict get $arrivals $corner top] earliest mean latest
  puts $stream [format "%s top registers: earliest %.1f mean %.1f latest %.1f" $corner $earliest $mean $latest]
  dict for {pin values} [dict get $arrivals $corner] {
    if {$pin eq "top"} continue
    lassign $values arrival early late offset
    puts $stream [format "%s %s: pin %.1f registers %.1f to %.1f, mean %+.1f from the top's" $corner $pin $arrival $early $late $offset]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set spread [expr {$latest - $earliest}]
  puts $stream [format "%s hierarchy skew %.1f" $corner $spread]
  puts [format "cts: hierarchy skew at %s %.1f ps" $corner $spread]
  if {$spread > $hierarchy_skew_limit} {
    lappend failures [format "hierarchy skew at %s %.1f ps, over %d" $corner $spread $hierarchy_skew_limit]
  }
}
close $stream
if {[llength $failures]} {
  error "cts: [join $failures {; }]"
}
