set results $::env(RESULTS)
set_thread_count $::env(THREADS)
source flow/scripts/checks.tcl
source flow/wqe_cache/eco_pause/settings.tcl

# FLAT DESIGN
# The routed top with every partition copy's final netlist and parasitics, at SS in the functional mode,
# as flat timing reads it. The partitions' views leave out the derates inside the partitions, so on the
# completion FIFO's chains into u_bank3 they read 2 to 23 ps more setup slack than flat timing does.
foreach liberty $::env(LIBERTY_SS) {
  read_liberty $liberty
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier wqe_cache
foreach item $::env(SPEF) {
  if {[string first = $item] < 0} {
    read_spef $item
  } else {
    lassign [split $item =] instance file
    read_spef -path $instance $file
  }
}
report_parasitic_annotation -report_unannotated > $results/reports/floor.annotation
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {[llength $::unmatched_constraints]} {
  error "floor: constraints that match nothing: [join $::unmatched_constraints {; }]"
}
set_propagated_clock [all_clocks]

# CANDIDATES
# A gate of the top on the path may take the next faster threshold voltage, or a buffer or inverter the
# next larger drive of its flavor. Registers, clock gates and the partitions' cells stay as they are.
set drives {
  BUF {2 3 4 5 6f 8 10 12f 16f}
  INV {1 2 3 4 5 6 8 11 13}
}
set flavors {R L SL}

proc allowed {master} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  llength [get_lib_cells -quiet */$master]
}

proc choices {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master match stem flavor]} {
    return {}
  }
  set choices {}
  set faster [lindex $::flavors [expr {[lsearch $::flavors $flavor] + 1}]]
  if {$faster ne "" && [allowed ${stem}_ASAP7_75t_$faster]} {
    lappend choices ${stem}_ASAP7_75t_$faster
  }
  if {[regexp {^(BUF|INV)x([0-9]+f?)$} $stem match kind drive]} {
    set ladder [dict get $::drives $kind]
    set larger [lindex $ladder [expr {[lsearch $ladder $drive] + 1}]]
    if {[lsearch $ladder $drive] >= 0 && $larger ne "" && [allowed ${kind}x${larger}_ASAP7_75t_$flavor]} {
      lappend choices ${kind}x${larger}_ASAP7_75t_$flavor
    }
  }
  return $choices
}

proc top_gate {cell} {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0} {
    return 0
  }
  set master [get_property $cell ref_name]
  expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]}
}

proc endpoint_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay max]
  if {![llength $path]} {
    return 1e30
  }
  get_property $path slack
}

# STEPS
# The worst endpoint under the target takes, among the candidates on its path, the one change that gains
# it the most without lowering the worst slack of the design. A threshold voltage step changes no pin, so
# one that gains is taken before any larger drive, whose nets are routed again and move their neighbours'
# coupling. An endpoint with no such change is set aside, and the next worst follows.
set changes {}
set set_aside {}
set stream [open $results/reports/floor.steps w]
while {[llength $changes] < $floor_change_limit} {
  set paths [find_timing_paths -path_delay max -group_path_count [expr {[llength $set_aside] + 1}] \
    -endpoint_path_count 1 -slack_max $floor_setup_target]
  set path {}
  foreach candidate $paths {
    if {[get_full_name [get_property $candidate endpoint]] ni $set_aside} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  set before [get_property $path slack]
  set worst [sta::worst_slack -max]
  set best {}
  set best_gain 0.2
  set best_kind drive
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![top_gate $cell]} continue
    set master [get_property $cell ref_name]
    foreach choice [choices $cell] {
      set kind [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $choice {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] ? "flavor" : "drive"}]
      if {$kind eq "drive" && $best_kind eq "flavor"} continue
      replace_cell $cell $choice
      set after [endpoint_slack $endpoint]
      set worst_after [sta::worst_slack -max]
      replace_cell $cell $master
      if {$after - $before <= 0.2 || $worst_after < min($worst, $before) - 0.05} continue
      if {($kind eq "flavor" && $best_kind eq "drive") || $after - $before > $best_gain} {
        set best [list $cell $master $choice]
        set best_gain [expr {$after - $before}]
        set best_kind $kind
      }
    }
  }
  if {$best eq ""} {
    puts $stream [format "%s %.1f ps: no change gains" $endpoint_name $before]
    lappend set_aside $endpoint_name
    continue
  }
  lassign $best cell master choice
  replace_cell $cell $choice
  set name [get_full_name $cell]
  if {[dict exists $changes $name]} {
    dict set changes $name [list [lindex [dict get $changes $name] 0] $choice]
  } else {
    dict set changes $name [list $master $choice]
  }
  puts $stream [format "%s %.1f ps: %s %s to %s, %.1f ps" $endpoint_name $before $name $master $choice \
    [expr {$before + $best_gain}]]
}
close $stream

set stream [open $results/reports/floor.changes w]
dict for {name pair} $changes {
  puts $stream "$name [join $pair]"
}
close $stream
set worst [sta::worst_slack -max]
puts [format "floor: %d cells changed, worst setup at SS %.1f ps, target %.1f ps, %d endpoints left under it" \
  [dict size $changes] $worst $floor_setup_target [llength $set_aside]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $results/reports/floor.paths
