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
  # A fast buffer steps to the next fast one: on A1's scan output chain a BUFx6f lost 6 to 8 ps as a BUFx8 or
  # BUFx10 and gained 3.5 ps as a BUFx12f.
  if {[regexp {^(BUF|INV)x([0-9]+f?)$} $stem match kind drive]} {
    set ladder [dict get $::drives $kind]
    if {[string match *f $drive]} {
      set ladder [lsearch -all -inline $ladder *f]
    }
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

# PORT PATHS
# The worst setup path from each input and to each output, clock pins aside.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_path {name} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max]
  } else {
    set paths [find_timing_paths -to $port -path_delay max]
  }
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc port_slack {name} {
  set path [port_path $name]
  if {![llength $path]} {
    return 1e30
  }
  get_property $path slack
}

# A run on the base alone writes its port slacks and ends.
if {[info exists ::env(PORT_BASE_OUT)]} {
  set stream [open $::env(PORT_BASE_OUT) w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || ![llength [port_path $name]]} continue
    puts $stream [format "%s %.2f" $name [port_slack $name]]
  }
  close $stream
  puts "floor: port slacks of the base written"
  exit
}

# Among the candidates on a path, the change that gains the measure the most without lowering the worst
# slack of the design below the lesser of its own and the measure's. A threshold voltage step changes no
# pin, so one that gains is taken before any larger drive, whose nets are routed again and move their
# neighbours' coupling. Returns the cell, its master, the choice and the gain, or nothing.
proc best_change {path measure before} {
  set worst [sta::worst_slack -max]
  set best {}
  set best_gain 0.2
  set best_kind drive
  # The path's pins come from the path itself: after a few timing queries the points' pin property failed
  # on the port paths ("path objects do not have a pin property"), and every candidate was skipped.
  # Only the data part of the path counts: its pins, listed from the endpoint back, also hold the launching
  # clock's network behind the startpoint.
  set pins [lreverse [[$path path] pins]]
  set start [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name [get_property $path startpoint]]]
  if {$start < 0} {
    error "floor: the startpoint of a path to [get_full_name [get_property $path endpoint]] is not among its pins"
  }
  foreach pin [lrange $pins $start end] {
    if {[catch {get_property $pin direction} direction] || $direction ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![top_gate $cell]} continue
    set master [get_property $cell ref_name]
    foreach choice [choices $cell] {
      set kind [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $choice {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] ? "flavor" : "drive"}]
      if {$kind eq "drive" && $best_kind eq "flavor"} continue
      replace_cell $cell $choice
      set after [{*}$measure]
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
    return {}
  }
  return [list {*}$best $best_gain]
}

# A change for a port's path is marked, so that its nets are routed again at the layers' own spacing.
proc take_change {cell master choice {kind endpoint}} {
  replace_cell $cell $choice
  set name [get_full_name $cell]
  if {[dict exists $::changes $name]} {
    set kind [expr {[lindex [dict get $::changes $name] 2] eq "port" ? "port" : $kind}]
    dict set ::changes $name [list [lindex [dict get $::changes $name] 0] $choice $kind]
  } else {
    dict set ::changes $name [list $master $choice $kind]
  }
  return $name
}

# STEPS
# The worst endpoint under the target takes the best change on its path. An endpoint with no such change is
# set aside, and the next worst follows.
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
  set best [best_change $path [list endpoint_slack $endpoint] $before]
  if {$best eq ""} {
    puts $stream [format "%s %.1f ps: no change gains" $endpoint_name $before]
    lappend set_aside $endpoint_name
    continue
  }
  lassign $best cell master choice gain
  set name [take_change $cell $master $choice]
  puts $stream [format "%s %.1f ps: %s %s to %s, %.1f ps" $endpoint_name $before $name $master $choice \
    [expr {$before + $gain}]]
}

# PORT MARGINS
# A bus whose worst port reads more than floor_port_loss ps of setup under the base's worst port of that bus
# takes the best change on that port's path, until it is within the bound or no change gains. The pause's
# new loads and wires beside a port's path cost it slack that the ECO's timing on the partitions' views does
# not show, and a port whose path runs through the new logic gains the base's margin back this way.
proc bus_worst {names} {
  set worst 1e30
  set worst_name ""
  foreach name $names {
    set slack [port_slack $name]
    if {$slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  list $worst $worst_name
}

set ports_short 0
if {[info exists ::env(PORT_BASE)]} {
  set base_stream [open $::env(PORT_BASE)]
  set base_lines [split [string trim [read $base_stream]] \n]
  close $base_stream
  set base_worst {}
  set bus_ports {}
  foreach line $base_lines {
    lassign $line name slack
    if {![llength [get_ports -quiet $name]]} {
      error "floor: port $name of the base is not on the revision"
    }
    set bus [regsub {\[[0-9]+\]$} $name {}]
    dict lappend bus_ports $bus $name
    if {![dict exists $base_worst $bus] || $slack < [dict get $base_worst $bus]} {
      dict set base_worst $bus $slack
    }
  }
  dict for {bus base_slack} $base_worst {
    while {[llength $changes] < $floor_change_limit} {
      lassign [bus_worst [dict get $bus_ports $bus]] before name
      if {$before >= $base_slack - $floor_port_loss} break
      set best [best_change [port_path $name] [list port_slack $name] $before]
      if {$best eq ""} {
        puts $stream [format "%s %.1f ps against %.1f ps on the base: no change gains" $name $before $base_slack]
        incr ports_short
        break
      }
      lassign $best cell master choice gain
      set cell_name [take_change $cell $master $choice port]
      puts $stream [format "%s %.1f ps against %.1f ps on the base: %s %s to %s, %.1f ps" $name $before $base_slack \
        $cell_name $master $choice [expr {$before + $gain}]]
    }
  }
}
close $stream

set stream [open $results/reports/floor.changes w]
dict for {name pair} $changes {
  puts $stream "$name [join $pair]"
}
close $stream
set worst [sta::worst_slack -max]
puts [format "floor: %d cells changed, worst setup at SS %.1f ps, target %.1f ps, %d endpoints left under it, %d ports short of their base" \
  [dict size $changes] $worst $floor_setup_target [llength $set_aside] $ports_short]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $results/reports/floor.paths
