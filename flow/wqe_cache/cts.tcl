# TREE
# The spare flops are kept untouched, and the builder cannot move an untouched flop's clock pin onto a
# leaf, so they are freed for the build alone.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst findITerm CLK] ne "NULL"} {
    lappend spare_flops $inst
    $inst setDoNotTouch 0
  }
}

# Each partition's view carries the clock tree inside it as its clock pin's insertion delay, and the tree
# builder drives each partition pin that much ahead of the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# Earliest and latest register of a partition's tree, from its view at the corner, as tables over the
# slew at its clock pin: {slews earliest latest}. Each view is read once.
proc tree_tables {partition corner} {
  if {[info exists ::tree_table_cache($partition,$corner)]} {
    return $::tree_table_cache($partition,$corner)
  }
  set liberty [lindex [dict get $::partition_corner_liberty $corner] [lsearch -exact $::partitions $partition]]
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set tables {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
    if {![regexp $pattern $text -> template values]} {
      error "cts: no $type in $liberty"
    }
    set slews 0
    if {$template ne "scalar"} {
      set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"} $template]
      if {![regexp $pattern $text -> slews]} {
        error "cts: $type in $liberty is not a table over the clock slew"
      }
    }
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $values]} {
      error "cts: $type in $liberty has [llength $values] values for [llength $slews] slews"
    }
    if {![llength $tables]} {
      lappend tables $slews
    }
    lappend tables $values
  }
  set ::tree_table_cache($partition,$corner) $tables
  return $tables
}

# Value of a table at a slew, straight between its points and held at its ends.
proc table_value {slews values slew} {
  if {$slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews $i-1]
      set share [expr {($slew - $low) / double($high - $low)}]
      return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
    }
  }
  return [lindex $values end]
}

# Earliest and latest register of a partition's tree at the corner, for the slew at its clock pin.
proc tree_delays {partition corner slew} {
  lassign [tree_tables $partition $corner] slews early late
  list [table_value $slews $early $slew] [table_value $slews $late $slew]
}

# Clock arrivals and slews without derates, so that the top's tree and the partitions' views are read
# alike. Both corners are loaded: the latest arrival is the one at SS, the earliest the one at FF.
proc clock_arrival {pin corner} {
  get_property $pin [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
}

proc clock_slew {pin corner} {
  get_property $pin [dict get {ss slew_max_rise ff slew_min_rise} $corner]
}

# For each corner, the mean arrival at the top's registers and, for every partition, the arrival at its pin
# with the earliest and latest register and the offset of the middle of that span from the top's mean.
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
    if {[llength $partition_pins] / 2 != $::partition_count} {
      error "cts: [expr {[llength $partition_pins] / 2}] of $::partition_count partition clock pins are timed as registers of $clock"
    }
    set top [lsort -real $top]
    set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    dict set arrivals $corner top [list [lindex $top 0] $mean [lindex $top end]]
    foreach {pin master} $partition_pins {
      set arrival [clock_arrival $pin $corner]
      lassign [tree_delays $master $corner [clock_slew $pin $corner]] early late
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

set partition_count 0
foreach partition $partitions {
  incr partition_count [llength [get_cells -quiet -filter "ref_name == $partition"]]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
set arrivals [hierarchy_arrivals clk]

# TRIM
# The partitions' trees and the top's do not scale alike from SS to FF, so the builder leaves the
# partitions' registers early at one corner when it balances them at the other. Each partition pin takes
# buffers ahead of it while that brings its registers nearer to the top's at the worse corner. A buffer
# is judged where legalizing puts it, out of the partition and its halo, not at the pin where it is put
# in, which is over the partition.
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
    detailed_placement
    estimate_parasitics -placement
    set trial [hierarchy_arrivals clk]
    if {[imbalance $trial $pin] >= $before} {
      end_trial -undo
      break
    }
    end_trial -keep
    set arrivals $trial
  }
  puts [format "cts: %s takes %d trim buffers, off the top's mean by %.1f ps at the worse corner" $pin $count \
    [imbalance $arrivals $pin]]
}
detailed_placement
estimate_parasitics -placement
set arrivals [hierarchy_arrivals clk]

# HIERARCHY SKEW
# The spread from the earliest to the latest register of clk, the top's and the partitions' alike. A tree
# over the limit is reported and still routed, since the target itself is judged on the flat timing of the
# routed levels, in the target checks.
set stream [open $results/reports/cts.hierarchy w]
foreach corner {ss ff} {
  lassign [dict get $arrivals $corner top] earliest mean latest
  puts $stream [format "%s top registers: earliest %.1f mean %.1f latest %.1f" $corner $earliest $mean $latest]
  dict for {pin values} [dict get $arrivals $corner] {
    if {$pin eq "top"} continue
    lassign $values arrival early late offset
    puts $stream [format "%s %s: pin %.1f registers %.1f to %.1f, middle %+.1f from the top's mean" $corner $pin $arrival $early $late $offset]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set spread [expr {$latest - $earliest}]
  puts $stream [format "%s hierarchy skew %.1f" $corner $spread]
  puts [format "cts: hierarchy skew at %s %.1f ps" $corner $spread]
  if {$spread > $hierarchy_skew_limit} {
    set failure [format "hierarchy skew at %s %.1f ps, over %d" $corner $spread $hierarchy_skew_limit]
    puts $stream "over the limit: $failure"
    puts "cts: over the limit: $failure"
  }
}
close $stream

# TEST CONTROL NETS
# The scan enable and test mode nets reach flops and clock gates all over the completion buffer. Routed,
# they came out half again slower than estimated on M2 and M3 and twice as slow as on M4 and M5: a scan
# enable net of 250 um to the entry clock gates reached 547 ps against the limit of 320 at sign-off,
# though its estimate had met the repair's margin. The routed repair keeps such nets as they are, since
# the case analysis holds them constant. So they are repaired here on their own, estimated on M2 and M3
# with a wider margin, while every other net is held untouched.
proc control_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[control_nets $output]
      }
    }
  }
  return $nets
}

set controls {}
foreach port $switching_ports {
  foreach net [control_nets [[$block findBTerm $port] getNet]] {
    dict set controls [$net getName] 1
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $controls [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
unset_case_analysis [get_ports $switching_ports]
set_wire_rc -signal -layers $control_wire_layers
estimate_parasitics -placement
repair_design -slew_margin $control_slew_margin
foreach net $held {
  $net setDoNotTouch 0
}
set_wire_rc -signal -layers $signal_wire_layers
read_constraints $::env(SDC)
puts "cts: [dict size $controls] test control nets repaired on their own"
