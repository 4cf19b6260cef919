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
set block [ord::get_db_block]
set rules $::env(PLATFORM)/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

# ROUTED SCOPE
# The routed repair sizes the new cells and the base gates that the repair on estimated wires sized, and
# holds every other base gate at its base size, and every base net as it is. A new cell on a base net is
# held at its size too, since the base net keeps its wire to the cell's pin (KEPT WIRES), and a second
# pass may only change its threshold voltage. Sizing a base gate on the routed database changes its input
# pins, so the nets into it are routed again; the repair counts them as short Steiner trees, but the
# router lays them among the routed neighbours. So on revision B1 the routed repair sized rebuffer7655 up
# (BUFx6f to BUFx12f) for one new load, its 64 um input net was routed again in jogs on M5 (13.1 to
# 20.1 fF), and rdreq_ready lost 26 ps of setup at SS, 18 of them in the larger buffer itself.
proc eco_routed_scope {record scope} {
  lassign $scope nets cells
  set base [dict get $record cells]
  set block [ord::get_db_block]
  set kept 0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    set base_name [eco_base_name $name]
    if {$inst eq "NULL" || ![dict exists $base $base_name]} continue
    if {[lindex [dict get $base $base_name] 0] eq [[$inst getMaster] getName]} {
      dict unset cells $name
      incr kept
    }
  }
  puts "eco_route: $kept base gates held at their base size in the routed repair"
  set base_nets [dict get $record nets]
  set joined 0
  set joined_cells {}
  foreach name [dict keys $cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $base_nets [$net getName]]} {
        dict unset cells $name
        dict set joined_cells $name 1
        incr joined
        break
      }
    }
  }
  puts "eco_route: $joined new cells on base nets held at their size in the routed repair"
  set ::eco_joined_cells $joined_cells
  foreach name [dict keys $nets] {
    if {[dict exists $base_nets $name]} {
      dict unset nets $name
    }
  }
  list $nets $cells
}

# KEPT WIRES
# A base net that only gains loads, or loses those of removed cells, keeps its routed wire, and the router
# joins the new pins to it. Routed again from nothing, the ready net after rebuffer7655 on revision B1,
# 41 um on M7 in revision B, came back as 30 um of M5 in jogs for one new load, and rdreq_ready lost 4.6 ps
# of setup in the gate after it. A net is routed again as before if it is new, a clock net, or a port's,
# if it lost its driver or a load whose cell stays, if a base cell on it was sized or moved, or, after the
# routed repair, if a new cell on it was sized or moved since the first routing. A wire that led to a
# removed cell's pin stays as a stub, which the router may move.
proc eco_cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [eco_cell_place $inst]
  }
  return $places
}

# A cell's footprint and place. The threshold voltage flavors of a cell share its layout but for the
# implant layers, so a swap between them changes no pin.
proc eco_cell_place {inst} {
  list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]
}

proc eco_take_up_keeping {record places} {
  set block [ord::get_db_block]
  set changes [eco_changes $record]
  set changed {}
  foreach kind {added moved resized} {
    foreach name [dict get $changes $kind] {
      dict set changed [eco_new_name $name] 1
    }
  }
  set base [dict get $record nets]
  set touched 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set reroute [expr {![dict exists $base $name]}]
    if {!$reroute} {
      set base_terms [eco_renamed_terms [dict get $base $name]]
      set terms [eco_terms $net]
      if {$terms ne $base_terms && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]])} {
        set reroute 1
      }
      foreach term $base_terms {
        if {$term ni $terms &&
            (![regexp {^(.*)/[^/]+$} $term match inst_name] || [$block findInst $inst_name] ne "NULL")} {
          set reroute 1
        }
      }
      set driver [eco_driver $net]
      if {$terms ne $base_terms && ($driver eq "NULL" ||
          "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ni $base_terms)} {
        set reroute 1
      }
      foreach iterm [$net getITerms] {
        if {$reroute} break
        set inst [$iterm getInst]
        set term "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$term in $base_terms} {
          set reroute [dict exists $changed [$inst getName]]
        } elseif {[dict size $places]} {
          set place [eco_cell_place $inst]
          set reroute [expr {![dict exists $places [$inst getName]] ||
            [dict get $places [$inst getName]] ne $place}]
        }
      }
      if {!$reroute && $terms ne $base_terms} {
        incr kept
      }
    }
    if {!$reroute} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
  puts "eco_route: $kept base nets with new or removed loads keep their wire"
  return $touched
}

# PORT HOLD
# The repairs take new cells to faster threshold voltages to reach their setup margins, and on a path from
# an input port a faster gate takes hold margin that the chip top counts on: on revision A1 the AO32x1
# ahead of fetch_rdreq_ready, RVT in synthesis, became SLVT, and rdreq_ready lost 5.5 ps of hold at FF
# (release run 45). So on the routed database, while an input port's hold slack at FF is more than
# eco_port_hold_loss under the base's (reports/base.port_hold), a new cell on its worst hold path that is
# faster than synthesis made it steps back one flavor towards synthesis's, the first on the path whose
# paths keep eco_restore_setup_margin at SS: the 10 ps that flat timing must keep, and 5 ps for the
# difference between this timing, with the partitions' views, and flat timing. The flavors of a cell share
# its pins, so no wire changes.
proc eco_port_hold_restore {patch base_hold loss margin} {
  set flavors {SL L R}
  set masters {}
  set stream [open $patch]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "cell"} {
      dict set masters [lindex $line 1] [lindex $line 2]
    }
  }
  close $stream
  set steps 0
  set stream [open $base_hold]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name base
    set port [get_ports $name]
    while {1} {
      set path [find_timing_paths -from $port -path_delay min -scene ff]
      if {![llength $path] || [get_property $path slack] >= $base - $loss} break
      puts [format "eco_route: %s hold at FF %.1f ps, %.1f ps on the base" $name [get_property $path slack] $base]
      set stepped 0
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cell] || ![dict exists $masters [get_full_name $cell]]} continue
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[get_property $point pin] ne $output} continue
        regexp {_ASAP7_75t_(R|L|SL)$} [dict get $masters [get_full_name $cell]] match synthesis
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] match stem flavor]} continue
        if {[lsearch $flavors $flavor] >= [lsearch $flavors $synthesis]} continue
        set slower [lindex $flavors [expr {[lsearch $flavors $flavor] + 1}]]
        replace_cell $cell $stem$slower
        set setup [get_property [find_timing_paths -through $output -path_delay max -scene ss] slack]
        if {$setup < $margin} {
          puts [format "eco_route: %s stays %s%s, setup at SS %.1f ps as %s%s" [get_full_name $cell] $stem $flavor \
            $setup $stem $slower]
          replace_cell $cell $stem$flavor
          continue
        }
        puts [format "eco_route: %s %s%s to %s%s, setup at SS %.1f ps" [get_full_name $cell] $stem $flavor $stem \
          $slower $setup]
        incr steps
        set stepped 1
        break
      }
      if {!$stepped} break
    }
  }
  close $stream
  return $steps
}

# PORT SETUP
# The new loads and wires beside the base's paths slow them, though every base gate and net is held: on
# revision A1 of run 48 the host read port's ready path lost 8.8 ps of setup at SS to one tap input on the
# ready net after rebuffer7731 and to the wire of _13738_, which ran beside it to rdreq_valid and was cut
# back when that register's data moved to the new logic, leaving the net's farther neighbours. So on the
# routed database, while a port's setup slack at SS is more than eco_port_setup_loss under the base's
# (reports/base.port_setup), a gate on its worst path that is slower than SLVT steps to the next faster
# flavor, the first on the path whose own hold paths at FF keep eco_restore_hold_margin and, on an input,
# the port its hold within eco_port_hold_loss of the base's. On revision B1 the same run's new wires ran
# beside the buffered path from count_deny[31] to scan_out[24] (2.6 fF more on one of its nets), which lost
# 9.9 ps. The flavors of a cell share its pins, so no wire changes.
proc eco_port_setup_restore {base_setup base_hold loss hold_loss margin limit} {
  set flavors {SL L R}
  set holds {}
  set stream [open $base_hold]
  foreach line [split [string trim [read $stream]] \n] {
    dict set holds {*}$line
  }
  close $stream
  set steps 0
  set stream [open $base_setup]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name base
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set tried {}
    while {$steps < $limit} {
      set path [find_timing_paths $side $port -path_delay max -scene ss]
      if {![llength $path] || [get_property $path slack] >= $base - $loss} break
      set stepped 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || [get_full_name $cell] in $tried} continue
        if {[get_property $pin direction] ne "output"} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] match stem flavor]} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set clocked 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        if {$clocked} continue
        lappend tried [get_full_name $cell]
        set faster [lindex $flavors [expr {[lsearch $flavors $flavor] - 1}]]
        replace_cell $cell $stem$faster
        set hold [find_timing_paths -through $pin -path_delay min -scene ff]
        set port_hold [find_timing_paths $side $port -path_delay min -scene ff]
        if {([llength $hold] && [get_property $hold slack] < $margin) ||
            ([llength $port_hold] && [dict exists $holds $name] &&
             [get_property $port_hold slack] < [dict get $holds $name] - $hold_loss)} {
          replace_cell $cell $stem$flavor
          continue
        }
        puts [format "eco_route: %s %s%s to %s%s, %s setup at SS %.1f ps, %.1f ps on the base" [get_full_name $cell] \
          $stem $flavor $stem $faster $name [get_property [find_timing_paths $side $port -path_delay max -scene ss] slack] $base]
        incr steps
        set stepped 1
        break
      }
      if {!$stepped} {
        puts [format "eco_route: %s setup at SS %.1f ps, %.1f ps on the base, no gate left to step" $name \
          [get_property $path slack] $base]
        break
      }
    }
  }
  close $stream
  return $steps
}

# LATE PATHS
# The new logic takes its inputs from base nets where they already run, and a base chain may be long: on
# A1 of the new RTL the reset of the pause register came from the west port's reset register through six
# base buffers and the new gates, already SLVT, and missed setup at SS by 2.4 ps. And the router moves
# base wires to make way: on B1 the base path from bank 1's fill_ready to the completion FIFO missed by
# 0.4 ps. So while the worst path through the given nets, or of the whole design with none given, keeps
# less than the margin at SS, a gate on it that is slower than SLVT, base or new, steps to the next faster
# flavor, the first on the path whose own hold paths at FF keep the hold margin. The flavors of a cell
# share its pins, so no wire changes.
proc eco_worst_setup_path {through} {
  set worst {}
  foreach path [find_timing_paths {*}$through -path_delay max -scene ss] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc eco_late_path_restore {nets margin hold_margin limit} {
  set flavors {SL L R}
  set steps 0
  set tried {}
  set through [expr {[llength $nets] ? [list -through [get_nets $nets]] : {}}]
  while {$steps < $limit} {
    set path [eco_worst_setup_path $through]
    if {![llength $path] || [get_property $path slack] >= $margin} break
    set stepped 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || [get_full_name $cell] in $tried} continue
      if {[get_property $pin direction] ne "output"} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] match stem flavor]} continue
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      lappend tried [get_full_name $cell]
      set faster [lindex $flavors [expr {[lsearch $flavors $flavor] - 1}]]
      replace_cell $cell $stem$faster
      set hold [find_timing_paths -through $pin -path_delay min -scene ff]
      if {[llength $hold] && [get_property $hold slack] < $hold_margin} {
        replace_cell $cell $stem$flavor
        continue
      }
      puts [format "eco_route: %s %s%s to %s%s, setup at SS %.1f ps" [get_full_name $cell] $stem $flavor \
        $stem $faster [get_property [eco_worst_setup_path $through] slack]]
      incr steps
      set stepped 1
      break
    }
    if {!$stepped} {
      puts [format "eco_route: setup at SS %.1f ps at %s, no gate left to step" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
      break
    }
  }
  return $steps
}

# GUARDED NETS
# The router moves routed base nets to make way for the new wires. On revision A1 of run 48 it laid the
# scan_in[18] route into the fetch partition 2 to 3 um longer, next to new nets, and that port lost 11.3 ps
# of setup at SS on SLVT buffers that no flavor step can mend. So the base nets on the paths from or to any
# port with less than eco_guard_slack of setup at SS, and every routed signal net with a shape within
# eco_guard_gap of theirs on the same layer, keep their wires while the router runs, where their
# connections are the base's.
proc eco_guard_names {slack gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set paths {}
  lappend paths {*}[find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack -scene ss]
  lappend paths {*}[find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack -scene ss]
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
        dict set names [get_full_name $net] 1
      }
    }
  }
  set path_nets [dict size $names]

  set bucket 5000
  set grow [expr {round($gap * $dbu)}]
  set grown {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  dict for {name _} $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set x0 [expr {[$shape xMin] - $grow}]
      set y0 [expr {[$shape yMin] - $grow}]
      set x1 [expr {[$shape xMax] + $grow}]
      set y1 [expr {[$shape yMax] + $grow}]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend grown "$layer $bx $by" [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[dict exists $names [$net getName]]} continue
    set near 0
    $shapes begin [$net getWire]
    while {!$near && [$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket && !$near} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$near} {incr by} {
          set key "$layer $bx $by"
          if {![dict exists $grown $key]} continue
          foreach box [dict get $grown $key] {
            lassign $box a0 b0 a1 b1
            if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {$near} {
      dict set names [$net getName] 1
    }
  }
  puts "eco_route: [llength $paths] port paths under $slack ps, $path_nets nets on them, [dict size $names] with their neighbours"
  dict keys $names
}

# The guarded nets that the router may leave as they are: routed, and connected as in the base.
proc eco_guarded {record names} {
  set block [ord::get_db_block]
  set base_nets [dict get $record nets]
  set nets {}
  foreach name $names {
    if {![dict exists $base_nets $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[eco_terms $net] ne [eco_renamed_terms [dict get $base_nets $name]]} continue
    lappend nets $net
  }
  return $nets
}

extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set guard_names [eco_guard_names $eco_guard_slack $eco_guard_gap]

# SPACING OF NEW NETS
# The router lays the new nets beside the base's routes at the layer's spacing: on revision A1 of run 48
# two buffered nets of the pause ran beside the scan_in[18] route into the fetch partition (1.7 and 1.3 fF
# on one of its nets), on SLVT buffers that no flavor step can mend. So every new net whose pins span more
# than eco_spaced_net microns takes twice the spacing of every layer.
proc eco_space_new_nets {record reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base [dict get $record nets]
  if {[$block findNonDefaultRule eco_pause_spacing] eq "NULL"} {
    create_ndr -name eco_pause_spacing -spacing *2
  }
  set spaced 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $base [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) > $reach} {
      assign_ndr -ndr eco_pause_spacing -net [$net getName]
      incr spaced
    }
  }
  return $spaced
}

# ROUTING
puts "eco_route: [eco_space_new_nets $record $eco_spaced_net] new nets over $eco_spaced_net um at twice the spacing"
puts "eco_route: [eco_take_up_keeping $record {}] nets routed again, [eco_upper_layers $record $patch_long_net $patch_layers] of the new ones on $patch_layers"
eco_route_held $results/reports/eco_route.drc [eco_guarded $record $guard_names]

# ROUTED REPAIR
# The new paths are sized and buffered once more on extracted wires, with the same scope and holds, and
# the nets that the repair changes are routed again.
set_opt_config -keep_port_buffers $keep_port_buffers -keep_logic 1 -copy_registers off -area_per_period $eco_area_per_period
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set scope [eco_routed_scope $record [eco_added_scope $record]]
set places [eco_cell_places]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -setup -setup_margin $eco_routed_setup_margin -skip_remap -skip_cell_moves -skip_placing_again \
  -skip_last_gasp
repair_timing -hold -hold_margin $eco_routed_hold_margin -hold_missed_only -skip_remap -skip_cell_moves \
  -skip_placing_again
eco_unlock $locked
eco_release $held

# The new cells on base nets change only their threshold voltage, which changes no pin.
lassign $scope nets cells
set scope [list $nets [dict merge $cells $::eco_joined_cells]]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -setup -sequence vt_swap -setup_margin $eco_routed_setup_margin -skip_remap -skip_placing_again \
  -skip_last_gasp
eco_unlock $locked
eco_release $held
eco_legalize $record
global_connect
puts "eco_route: [eco_take_up_keeping $record $places] nets routed again after the repair"
eco_upper_layers $record $patch_long_net $patch_layers
puts "eco_route: [eco_space_new_nets $record $eco_spaced_net] new nets over $eco_spaced_net um at twice the spacing"
eco_route_held $results/reports/eco_route.drc [eco_guarded $record $guard_names]

# ROUTER MARKERS
# On B1 of the new RTL the router left 18 markers among new and base nets south of the register block.
# The signal nets that the markers name lose their wires and are routed again, up to three times, with
# the clock and guarded wires held as before.
set violations [router_violations $results/reports/eco_route.drc_check]
for {set round 1} {$violations && $round <= 3} {incr round} {
  set stream [open $results/reports/eco_route.drc_check]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  set taken 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  if {!$taken} break
  eco_route_held $results/reports/eco_route.drc [eco_guarded $record $guard_names]
  set violations [router_violations $results/reports/eco_route.drc_check]
  puts "eco_route: $taken nets of the router's markers routed again, router violations $violations"
}
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
puts "eco_route: [eco_port_hold_restore $eco_patch $results/reports/base.port_hold $eco_port_hold_loss \
  $eco_restore_setup_margin] threshold voltage steps back on port hold paths"
puts "eco_route: [eco_port_setup_restore $results/reports/base.port_setup $results/reports/base.port_hold \
  $eco_port_setup_loss $eco_port_hold_loss $eco_restore_hold_margin $eco_restore_limit] threshold voltage steps on port setup paths"
puts "eco_route: [eco_late_path_restore [dict keys [lindex [eco_added_scope $record] 0]] $eco_restore_setup_margin \
  $eco_restore_hold_margin $eco_restore_limit] threshold voltage steps on new paths"
set steps [eco_late_path_restore {} $eco_restore_setup_margin $eco_restore_hold_margin $eco_restore_limit]
puts "eco_route: $steps threshold voltage steps on late paths"
write_db $results/12_route_detail.odb

# CHECKS
set violations [router_violations $results/reports/eco_route.drc_check]
set antennas [check_antennas -report_file $results/reports/eco_route.antenna]
puts "eco_route: router violations $violations, antenna violations $antennas"

extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set scope [eco_added_scope $record]
report_checks -path_delay max -through [get_nets [dict keys [lindex $scope 0]]] -group_path_count 20 -format end \
  -digits 1 > $results/reports/eco_route.paths
report_checks -path_delay min -through [get_nets [dict keys [lindex $scope 0]]] -group_path_count 20 -format end \
  -digits 1 -scene ff >> $results/reports/eco_route.paths
set failures [eco_report eco_route $record]
lappend failures {*}[report_stage eco_route]
lappend failures {*}[eco_timing_failures eco_route rdreq_* 0]
if {$violations} {
  lappend failures "$violations router violations"
}
if {$antennas} {
  lappend failures "$antennas antenna violations"
}
if {[llength $failures]} {
  file rename -force $results/12_route_detail.odb $results/12_route_detail.failed.odb
  error "eco_route: [join $failures {; }]"
}
