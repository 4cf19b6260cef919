# Reads an SDC file and records every query in it that finds nothing.
proc read_constraints {sdc} {
  set ::unmatched_constraints {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query sdc_query_$query
    proc $query {args} [format {
      set found [sdc_query_%1$s {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $found
      }
      if {![llength $found]} {
        lappend ::unmatched_constraints [concat %1$s $args]
      } elseif {[llength [lindex $args end]] > 1} {
        foreach pattern [lindex $args end] {
          if {![llength [sdc_query_%1$s -quiet {*}[lrange $args 0 end-1] $pattern]]} {
            lappend ::unmatched_constraints [list %1$s $pattern]
          }
        }
      }
      return $found
    } $query]
  }
  set failed [catch {source $sdc} message]
  foreach query $queries {
    rename $query {}
    rename sdc_query_$query $query
  }
  if {$failed} {
    error "constraints: $sdc: $message"
  }
}

# Repairs slew, load and fanout, with the case analysis lifted from the level's switching_ports while the
# wires are estimated and the limits repaired, then reads the constraints again. Sign-off holds every net
# to the limits in every mode, but a net that the case analysis holds constant gets no wire in the estimate
# and no slew in the timer, so the repair would never see the scan enable tree.
proc repair_limits {args} {
  if {[info exists ::switching_ports]} {
    unset_case_analysis [get_ports $::switching_ports]
  }
  estimate_parasitics -placement
  repair_design {*}$args
  read_constraints $::env(SDC)
}

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Writes the stage report and returns the failures of the four checks.
proc report_stage {stage} {
  global results
  set block [ord::get_db_block]
  file mkdir $results/reports
  set report $results/reports/$stage.rpt
  set failures {}

  # UTILIZATION
  set core [$block getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # THRESHOLD MIX AND ECO REGION
  set slvt 0
  set eco_area 0.0
  if {[info procs ::eco_region] ne ""} {
    lassign [lmap value [::eco_region] { expr {round($value * [$block getDbUnitsPerMicron])} }] eco_x0 eco_y0 eco_x1 eco_y1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *_SL [$master getName]] && ![$master isFiller]} {
      incr slvt
    }
    if {[info exists eco_x0] && [$inst isPlaced] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $eco_x1) - max([$box xMin], $eco_x0)}]
      set dy [expr {min([$box yMax], $eco_y1) - max([$box yMin], $eco_y0)}]
      if {$dx > 0 && $dy > 0} {
        set eco_area [expr {$eco_area + [micron $dx] * [micron $dy]}]
      }
    }
  }

  # TIMING AT SS
  # Routed stages bring their own extracted parasitics.
  set placed [expr {$stage in {place_global scan_stitch repair place_detail cts route_global}}]
  if {$stage eq "route_global"} {
    estimate_parasitics -global_routing
  } elseif {$placed} {
    estimate_parasitics -placement
  }
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]

  # TIMING BY CORNER
  # Hold counts once the tree is built.
  set corner_lines {}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      foreach {check side} {setup max hold min} {
        set wns [sta::worst_slack -$side -scene $corner]
        set tns [sta::total_negative_slack -$side -scene $corner]
        lappend corner_lines [format "%s_wns_ps_%s %.1f" $check $corner $wns] [format "%s_tns_ps_%s %.1f" $check $corner $tns]
      }
    }
  }

  # UNCONSTRAINED ENDPOINTS
  # Before stitching, the open SI pins of the scan flops have no arrival and are left out of the count.
  # The timer also lists endpoints that a set_max_delay alone bounds (reset pins into their synchronizers);
  # these have a required time and count as constrained.
  set stitched [expr {$stage ni {floorplan pins pdn scan_swap place_global}}]
  check_setup -verbose -unconstrained_endpoints > $results/reports/$stage.unconstrained
  set unconstrained {}
  set stream [open $results/reports/$stage.unconstrained]
  foreach line [split [read $stream] \n] {
    set pin [string trim $line]
    if {![string match {* *} $pin] && $pin ne ""} {
      if {!$stitched && [string match */SI $pin]} continue
      # An input port that the logic never reads is listed as well, though it ends no path.
      set object [get_pins -quiet $pin]
      if {![llength $object]} {
        set object [get_ports -quiet $pin]
        if {[llength $object] && [get_property $object direction] eq "input"} continue
      }
      if {abs([get_property $object slack_max]) < 1e20} continue
      lappend unconstrained $pin
    }
  }
  close $stream
  if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  }

  # UNMATCHED CONSTRAINTS
  if {[llength $::unmatched_constraints]} {
    lappend failures "[llength $::unmatched_constraints] constraints match nothing, first {[lindex $::unmatched_constraints 0]}"
  }

  # ILLEGAL MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend failures "macro $name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend failures "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    foreach {other other_box} $macros {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps $other"
      }
    }
    lappend macros $name $box
  }

  # UNCONNECTED SUPPLIES
  # From the power grid stage on, every supply pin must be on a supply net that the grid reaches.
  set power [$block findNet VDD]
  if {$power ne "NULL" && [llength [$power getSWires]]} {
    set open_supplies 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
          incr open_supplies
          if {$open_supplies == 1} {
            set first "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    if {$open_supplies} {
      lappend failures "$open_supplies supply pins are not on a supply net, first $first"
    }
    # Cells sit on the rails only when legal, so the grid is traced before placement and after legalization.
    if {$stage ni {place_global scan_stitch repair}} {
      foreach net {VDD VSS} {
        set floating $results/reports/$stage.$net.floating
        file delete $floating
        if {[catch {check_power_grid -net $net -error_file $floating}] || ([file exists $floating] && [file size $floating])} {
          lappend failures "the $net grid leaves pins or shapes unconnected ($floating)"
        }
      }
    }
  }

  # REPORT
  set stream [open $report w]
  puts $stream "stage $stage"
  puts $stream [format "cells %d" $cells]
  puts $stream [format "cell_area_um2 %.1f" $cell_area]
  puts $stream [format "macro_area_um2 %.1f" $macro_area]
  puts $stream [format "core_area_um2 %.1f" $core_area]
  puts $stream [format "utilization_pct %.2f" $utilization]
  puts $stream [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  if {[info exists eco_x0]} {
    set eco_region_area [expr {[micron [expr {$eco_x1 - $eco_x0}]] * [micron [expr {$eco_y1 - $eco_y0}]]}]
    puts $stream [format "eco_region_density_pct %.1f" [expr {100.0 * $eco_area / $eco_region_area}]]
  }
  puts $stream [format "setup_wns_ps %.1f" $setup_wns]
  puts $stream [format "setup_tns_ps %.1f" $setup_tns]
  foreach line $corner_lines {
    puts $stream $line
  }
  puts $stream [format "unconstrained_endpoints %d" [llength $unconstrained]]
  puts $stream [format "unmatched_constraints %d" [llength $::unmatched_constraints]]
  puts $stream "failures [llength $failures]"
  foreach failure $failures {
    puts $stream "  $failure"
  }
  close $stream
  report_checks -path_delay max -digits 1 > $results/reports/$stage.timing
  puts [format "%s: cells %d, utilization %.2f%%, setup WNS %.1f ps, TNS %.1f ps, %d failures" \
    $stage $cells $utilization $setup_wns $setup_tns [llength $failures]]
  return $failures
}

# Saves the stage's database, or a copy for inspection and an error if a check failed.
proc finish_stage {stage database} {
  global results
  set failures [report_stage $stage]
  if {[llength $failures]} {
    write_db $results/$database.failed.odb
    error "$stage: [join $failures {; }]"
  }
  file delete $results/$database.failed.odb
  write_db $results/$database.odb
}

# Runs the router's check on the routed design and returns the count of its markers.
proc router_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set stream [open $report]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}
