# REVISION A RECORD
# Cells with master, place and orientation, the connections of every net, the clock network with its
# wires, and the pins with their shapes and placement status, as a Tcl dictionary. Fillers are left out,
# since every final fills its rows anew.
proc eco_record {file} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  set clock_nets {}
  set clock_cells {}
  set clock_wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [eco_terms $net]
    dict set nets [$net getName] $terms
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] $terms
      dict set clock_wires [$net getName] [eco_wire $net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend clock_cells [[$iterm getInst] getName]
        }
      }
    }
  }
  set stream [open $file w]
  puts $stream [list cells $cells nets $nets clock_nets $clock_nets clock_cells [lsort -unique $clock_cells] \
    clock_wires $clock_wires pins [eco_pin_shapes] pin_status [eco_pin_status]]
  close $stream
}

proc eco_read_record {file} {
  set stream [open $file]
  set record [read $stream]
  close $stream
  return $record
}

proc eco_terms {net} {
  set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend terms {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $terms
}

proc eco_pin_shapes {} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc eco_pin_status {} {
  set status {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set status [$bterm getName] [lmap bpin [$bterm getBPins] { $bpin getPlacementStatus }]
  }
  return $status
}

# The encoded wire of a net, opcodes and coordinates, which is the same as long as no shape changes.
proc eco_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend items [$wire getOpcode $i] [$wire getCoord $i]
  }
  return $items
}

# PIN PLAN
# The region and pin names of each constraint that a pin file sets, read without placing a pin.
proc eco_pin_plan {file} {
  set ::eco_plan {}
  rename ::set_io_pin_constraint ::eco_set_io_pin_constraint
  rename ::place_pins ::eco_place_pins
  proc ::set_io_pin_constraint {args} {
    if {"-region" ni $args || "-pin_names" ni $args} return
    lappend ::eco_plan [list [lindex $args [lsearch -exact $args -region]+1] [lindex $args [lsearch -exact $args -pin_names]+1]]
  }
  proc ::place_pins {args} {}
  set failed [catch {uplevel #0 [list source $file]} message]
  rename ::set_io_pin_constraint {}
  rename ::place_pins {}
  rename ::eco_set_io_pin_constraint ::set_io_pin_constraint
  rename ::eco_place_pins ::place_pins
  if {$failed} {
    error "eco_pin_plan: $file: $message"
  }
  return $::eco_plan
}

# Region and ordered names of the constraint in the pin file that holds exactly the moved pins.
proc eco_moved_plan {file patterns} {
  set moved [lsort [ports $patterns]]
  foreach item [eco_pin_plan $file] {
    lassign $item region names
    if {[lsort $names] eq $moved} {
      return $item
    }
  }
  error "eco_moved_plan: no constraint of $file holds exactly the pins $patterns"
}

# Centers of the pins' first shapes along the edge of a region.
proc eco_pin_positions {shapes edge names} {
  set axis [expr {$edge in {left right} ? 2 : 1}]
  lmap name $names {
    set box [lindex [dict get $shapes $name] 0]
    expr {([lindex $box $axis] + [lindex $box $axis+2]) / 2}
  }
}

# Failures of the moved pins: each must lie on the edge and inside the span of its region, and the pins
# must follow the names' order strictly, in the direction that revision A's order takes. A tie fails.
proc eco_pin_place_failures {record region names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [split $region :] edge span
  lassign [lmap value [split $span -] { expr {round($value * $dbu)} }] low high
  set shapes [eco_pin_shapes]
  set failures {}
  foreach name $names {
    lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
    switch $edge {
      left { set inside [expr {$x0 == [$die xMin] && $y0 >= $low && $y1 <= $high}] }
      right { set inside [expr {$x1 == [$die xMax] && $y0 >= $low && $y1 <= $high}] }
      bottom { set inside [expr {$y0 == [$die yMin] && $x0 >= $low && $x1 <= $high}] }
      top { set inside [expr {$y1 == [$die yMax] && $x0 >= $low && $x1 <= $high}] }
    }
    if {!$inside} {
      lappend failures "pin $name lies outside $region"
    }
  }
  set before [eco_pin_positions [dict get $record pins] $edge $names]
  set direction [expr {[lindex $before end] > [lindex $before 0] ? 1 : -1}]
  set after [eco_pin_positions $shapes $edge $names]
  foreach first [lrange $names 0 end-1] second [lrange $names 1 end] \
      from [lrange $after 0 end-1] to [lrange $after 1 end] {
    if {($to - $from) * $direction <= 0} {
      lappend failures "pins $first and $second are out of order"
    }
  }
  return $failures
}

# Failures of every pin against revision A: the pins that stay keep their shapes, and every pin keeps its
# placement status.
proc eco_pin_failures {record moved} {
  set failures {}
  set shapes [eco_pin_shapes]
  dict for {name before} [dict get $record pins] {
    if {$name ni $moved && [dict get $shapes $name] ne $before} {
      lappend failures "pin $name moved"
    }
  }
  set status [eco_pin_status]
  dict for {name before} [dict get $record pin_status] {
    if {[dict get $status $name] ne $before} {
      lappend failures "pin $name is [dict get $status $name], not $before"
    }
  }
  return $failures
}

# RENAMED CELLS
# An ECO may give a cell of the base a new name, as a spare flop takes the name of a new register. The
# comparisons with the base read the base's names through this dictionary, from base name to new name.
set ::eco_renamed [dict create]
if {![info exists ::eco_base_label]} {
  set ::eco_base_label "revision A"
}

# New registers that join an existing clock leaf: their clock pins are left out where the clock nets are
# compared with the base's.
set ::eco_clock_joins {}

proc eco_joined_terms {terms} {
  lmap term $terms {
    if {[regexp {^(.*)/([^/]+)$} $term match inst pin] && $inst in $::eco_clock_joins} continue
    set term
  }
}

proc eco_new_name {name} {
  if {[dict exists $::eco_renamed $name]} {
    return [dict get $::eco_renamed $name]
  }
  return $name
}

proc eco_base_name {name} {
  dict for {base renamed} $::eco_renamed {
    if {$renamed eq $name} {
      return $base
    }
  }
  return $name
}

# Connections of the base with the new names.
proc eco_renamed_terms {terms} {
  if {![dict size $::eco_renamed]} {
    return $terms
  }
  lsort [lmap term $terms {
    if {[regexp {^(.*)/([^/]+)$} $term match inst pin]} {
      string cat [eco_new_name $inst] / $pin
    } else {
      set term
    }
  }]
}

# CHANGES AGAINST REVISION A
# Returns lists of added, removed, resized and moved cells, and of changes to the clock network: a clock
# cell moved, resized or removed, a clock net with other connections, or a new cell that drives a clock net.
proc eco_changes {record} {
  set block [ord::get_db_block]
  set cells [dict get $record cells]
  set changes [dict create added {} removed {} resized {} moved {} clock {}]
  set clock_cells [dict get $record clock_cells]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [eco_base_name [$inst getName]]
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
      if {$name in $clock_cells} {
        dict lappend changes clock "$name resized"
      }
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict lappend changes moved $name
      if {$name in $clock_cells} {
        dict lappend changes clock "$name moved"
      }
    }
  }
  dict for {name values} $cells {
    if {[$block findInst [eco_new_name $name]] eq "NULL"} {
      dict lappend changes removed $name
      if {$name in $clock_cells} {
        dict lappend changes clock "$name removed"
      }
    }
  }
  set clock_nets [dict get $record clock_nets]
  dict for {name terms} $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict lappend changes clock "net $name removed"
    } elseif {[eco_joined_terms [eco_terms $net]] ne [eco_renamed_terms $terms]} {
      dict lappend changes clock "net $name connects other pins"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
      dict lappend changes clock "net [$net getName] added"
    }
  }
  return $changes
}

# Writes the counts to reports/STAGE.eco and returns the failures: more added and moved cells than the
# limit, or any change to the clock network.
proc eco_report {stage record} {
  global results
  set changes [eco_changes $record]
  set counts [lmap kind {added moved resized removed} { llength [dict get $changes $kind] }]
  lassign $counts added moved resized removed
  file mkdir $results/reports
  set stream [open $results/reports/$stage.eco w]
  foreach kind {added moved resized removed} count $counts {
    puts $stream "cells_$kind $count"
  }
  puts $stream "added_and_moved [expr {$added + $moved}] limit $::eco_instance_limit"
  puts $stream "clock_changes [llength [dict get $changes clock]]"
  foreach name $::eco_clock_joins {
    puts $stream "joined_clock_leaf $name"
  }
  foreach kind {added moved resized removed clock} {
    foreach item [dict get $changes $kind] {
      puts $stream "$kind $item"
    }
  }
  close $stream
  puts [format "%s: %d added, %d moved, %d resized, %d removed against %s, %d clock changes" \
    $stage $added $moved $resized $removed $::eco_base_label [llength [dict get $changes clock]]]
  set failures {}
  if {$added + $moved > $::eco_instance_limit} {
    lappend failures "[expr {$added + $moved}] cells added or moved, over $::eco_instance_limit"
  }
  if {[llength [dict get $changes clock]]} {
    lappend failures "clock network changed, first [lindex [dict get $changes clock] 0]"
  }
  return $failures
}

# SCOPE
# Nets and cells between the ports and their first registers, partition pins or untouched cells, on
# either side: forward from inputs, backward from outputs. Clock nets stay out.
proc eco_scope {ports} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set queue {}
  foreach port [get_ports $ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $nets [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ($direction eq "OUTPUT")} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
      dict set cells [$inst getName] 1
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] isSpecial]} continue
        if {($direction eq "INPUT" && [$next isOutputSignal]) || ($direction eq "OUTPUT" && [$next isInputSignal])} {
          lappend queue [list [$next getNet] $direction]
        }
      }
    }
  }
  list $nets $cells
}

# The cells added against the base and every net that they or the renamed cells touch, clock nets
# left out, in the form of eco_scope.
proc eco_added_scope {record} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set insts [lmap name [dict get [eco_changes $record] added] { $block findInst $name }]
  dict for {base name} $::eco_renamed {
    lappend insts [$block findInst $name]
  }
  foreach inst $insts {
    if {[dict exists $::eco_renamed [eco_base_name [$inst getName]]]} {
      set pins [lmap iterm [$inst getITerms] { if {[$iterm getNet] eq "NULL"} continue; set iterm }]
    } else {
      dict set cells [$inst getName] 1
      set pins [$inst getITerms]
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set nets [$net getName] 1
    }
  }

  # The base gates that drive these nets may be sized, since the new loads slow them. Registers, clock
  # cells, partitions and untouched cells stay as they are.
  foreach name [dict keys $nets] {
    set driver [eco_driver [$block findNet $name]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
    dict set cells [$inst getName] 1
  }
  list $nets $cells
}

# Lays the nets that the base lacks and that are longer than the reach on the given layers, where they
# pass over the partitions and keep out of the clock wires below. Returns how many.
proc eco_upper_layers {record reach layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base [dict get $record nets]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $base [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) > $reach} {
      lappend nets [sta::db_to_sta_net $net]
    }
  }
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
  llength $nets
}

# Holds every net and cell outside the scope with dont_touch, and the clock network in any case. Returns
# what it held, for eco_release.
proc eco_hold {scope} {
  lassign $scope nets cells
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $nets [$net getName]] && [$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  return $held
}

# Holds the clock nets, the cells that drive them and every register, for a repair over the whole design.
proc eco_hold_clock_network {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {([$iterm isOutputSignal] || [$inst findITerm CLK] ne "NULL") && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# HELD CLOCK WIRES
# The router moves wires of other nets to make way for the ones it routes, clock wires among them: on
# revision B1 the wire from the root buffer of the completion FIFO's gated tree was laid again longer and
# a register's clock arrived 5.6 ps later, and revision B's own ECO moved the arrivals beside the
# completion FIFO by up to 9.9 ps. So each clock net that keeps its wire is held while the router runs:
# its wire is detached from the net and its shapes stand as the net's special wires, which the router
# keeps and routes around. Afterwards the special wires go and the same wire is attached again; a leaf
# that a new register joins has lost its wire and is routed as any changed net. Signal wires are not
# held: holding every one left A1's router with 253 violations, and holding those within 0.3 um of the
# trunks on M6 and M7 (5,200 nets) cost revision B 17 ps of setup on its completion paths.
# The router keeps only the layer's own spacing from a special wire, not the double spacing of the tree's
# non-default rule: held so, revision B1's trunks got 148 um of moved neighbours at the least spacing
# (17 um on revision B), up to 11 fF more, and clock arrivals moved by up to 39 ps. So beside each
# segment of a held net with that rule, on M4 and above, a routing blockage as wide as the difference
# stands on each side, one spacing off the wire, while the router runs. A stage may add a blockage of
# eco_clock_keepout_pitches tracks beyond each, left out on its own where a kept wire crosses it.
proc eco_hold_clock_wires {} {
  set block [ord::get_db_block]
  set pitches [expr {[info exists ::eco_clock_keepout_pitches] ? $::eco_clock_keepout_pitches : 0}]
  set held {}
  set keepouts {}
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set widen [eco_rule_widening $net]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco_hold_clock_wires: [$net getName] has a via that is not a technology via"
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        continue
      }
      set layer [$shape getTechLayer]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      if {![dict exists $widen [$layer getName]]} continue
      set gap [$layer getSpacing]
      set inner [dict get $widen [$layer getName]]
      set outer [expr {$pitches * [$layer getPitch]}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        if {$x1 - $x0 <= $y1 - $y0} continue
        lappend candidates [list $layer $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $gap + $inner}]]
        lappend candidates [list $layer $x0 [expr {$y0 - $gap - $inner}] $x1 [expr {$y0 - $gap}]]
        if {$outer > 0} {
          lappend candidates [list $layer $x0 [expr {$y1 + $gap + $inner}] $x1 [expr {$y1 + $gap + $inner + $outer}]]
          lappend candidates [list $layer $x0 [expr {$y0 - $gap - $inner - $outer}] $x1 [expr {$y0 - $gap - $inner}]]
        }
      } else {
        if {$y1 - $y0 <= $x1 - $x0} continue
        lappend candidates [list $layer [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $inner}] $y1]
        lappend candidates [list $layer [expr {$x0 - $gap - $inner}] $y0 [expr {$x0 - $gap}] $y1]
        if {$outer > 0} {
          lappend candidates [list $layer [expr {$x1 + $gap + $inner}] $y0 [expr {$x1 + $gap + $inner + $outer}] $y1]
          lappend candidates [list $layer [expr {$x0 - $gap - $inner - $outer}] $y0 [expr {$x0 - $gap - $inner}] $y1]
        }
      }
    }
    set items [eco_wire_items $wire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $items]
  }

  # A blockage that a kept signal wire already crosses is left out, since the router would move that wire
  # off it: the base's own router leaves neighbours at the layer's spacing beside the trunks, and evicted,
  # they took 3.8 fF off a trunk of the merge's registers and moved 39 clock arrivals by up to 8.8 ps.
  set bucket 5000
  set wires {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < 4} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend wires "[[$shape getTechLayer] getName] $bx $by" [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set kept 0
  foreach candidate $candidates {
    lassign $candidate layer x0 y0 x1 y1
    set crossed 0
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket && !$crossed} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$crossed} {incr by} {
        set key "[$layer getName] $bx $by"
        if {![dict exists $wires $key]} continue
        foreach box [dict get $wires $key] {
          lassign $box a0 b0 a1 b1
          if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            set crossed 1
            break
          }
        }
      }
    }
    if {$crossed} {
      incr kept
      continue
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  puts "eco_route: $kept blockages beside clock wires left out where a kept wire crosses them"
  return [list $held $keepouts]
}

# {layer widening}: how much more than the layer's own spacing the net's rule keeps other wires away, on
# M4 and above, in database units.
proc eco_rule_widening {net} {
  set rule [$net getNonDefaultRule]
  set widen {}
  if {$rule eq "NULL"} {
    return $widen
  }
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 4} continue
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
      dict set widen [$layer getName] $extra
    }
  }
  return $widen
}

proc eco_release_wires {held} {
  foreach item $held {
    lassign $item net wire swire items
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    if {[eco_wire $net] ne $items} {
      error "eco_release_wires: the wire of [$net getName] changed while it was held"
    }
  }
  llength $held
}

proc eco_wire_items {wire} {
  set items {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend items [$wire getOpcode $i] [$wire getCoord $i]
  }
  return $items
}

# Holds the wires of the given signal nets as special wires, as eco_hold_clock_wires does for the clock
# nets, without blockages beside them. A net with a via that is not a technology via is left to the router.
proc eco_hold_signal_wires {nets} {
  set held {}
  set skipped 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set plain 1
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set plain 0
          break
        }
        set box [$via getBBox]
        lappend boxes [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {!$plain} {
      incr skipped
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if {[llength $box] == 3} {
        lassign $box via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $box layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    set items [eco_wire_items $wire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $items]
  }
  if {$skipped} {
    puts "eco_route: $skipped guarded nets with a via that is not a technology via left to the router"
  }
  return $held
}

# Routes with every clock wire held, and the wires of the given signal nets too.
proc eco_route_held {report {signals {}}} {
  lassign [eco_hold_clock_wires] held keepouts
  set guarded [eco_hold_signal_wires $signals]
  eco_route $report
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  puts "eco_route: [eco_release_wires $held] clock nets held while routing, [llength $keepouts] blockages beside them"
  if {[llength $signals]} {
    puts "eco_route: [eco_release_wires $guarded] signal nets held while routing"
  }
}

# Legalizes the cells that are new or changed against revision A, with every other cell locked where it
# stands.
proc eco_legalize {record} {
  set cells [dict get $record cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [eco_base_name [$inst getName]]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} continue
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  eco_unlock $locked
}

# Locks every placed cell outside the scope, so that no repair moves it to make room, and returns them.
proc eco_lock {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# CLOCK NETWORK
# Clock nets whose wires differ from revision A's.
proc eco_clock_wire_changes {record} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name wire} [dict get $record clock_wires] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_wire $net] ne $wire} {
      lappend changed $name
    }
  }
  return $changed
}

# Latest clock arrival at SS and earliest at FF of every register and partition clock pin, in ps.
proc eco_clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# TIMING CHECKS
# Failures on the wires at hand: setup slack at SS under the floor on a path to or from the ports, and
# negative hold slack anywhere at FF. Setup missed elsewhere is reported and fails too.
proc eco_timing_failures {stage ports floor} {
  global results
  set port_setup 1e30
  set port_hold 1e30
  set worst_port {}
  foreach port [get_ports $ports] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$setup < $port_setup} {
      set port_setup $setup
      set worst_port [get_full_name $port]
    }
    set port_hold [expr {min($port_hold, $hold)}]
  }
  set setup_ss [sta::worst_slack -max -scene ss]
  set hold_ff [sta::worst_slack -min -scene ff]
  set stream [open $results/reports/$stage.slack w]
  puts $stream [format "port_setup_ps %.1f %s" $port_setup $worst_port]
  puts $stream [format "port_hold_ps %.1f" $port_hold]
  puts $stream [format "setup_wns_ps_ss %.1f" $setup_ss]
  puts $stream [format "hold_wns_ps_ff %.1f" $hold_ff]
  close $stream
  puts [format "%s: port setup %.1f ps (%s), port hold %.1f ps, setup at SS %.1f ps, hold at FF %.1f ps" \
    $stage $port_setup $worst_port $port_hold $setup_ss $hold_ff]
  set failures {}
  if {$port_setup < $floor} {
    lappend failures [format "setup slack %.1f ps at %s, under %.1f" $port_setup $worst_port $floor]
  }
  if {$port_hold < 0} {
    lappend failures [format "hold slack %.1f ps on a port path" $port_hold]
  }
  if {$setup_ss < 0} {
    lappend failures [format "setup slack %.1f ps at SS" $setup_ss]
  }
  if {$hold_ff < 0} {
    lappend failures [format "hold slack %.1f ps at FF" $hold_ff]
  }
  return $failures
}

# PORT BRANCHES
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc eco_loads {net} {
  expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]}
}

proc eco_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The point of the core nearest to a port's pin.
proc eco_pin_point {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [eco_center [$bterm getBBox]] x y
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# Places a new cell, inside the ECO region where its place lies there. The region holds the spare cells
# and is closed to other cells, so without this a cell meant for a moved pin is legalized far from it.
proc eco_new_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  eco_join_region $inst
  return $inst
}

proc eco_new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_join_region {inst} {
  set region [[ord::get_db_block] findRegion eco]
  if {$region eq "NULL"} return
  lassign [$inst getLocation] x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $region addInst $inst
      return
    }
  }
}

# Splits the loads of a net that lie more than branch_reach microns from its driver onto a buffer beside
# the driver, so that a long wire to them does not slow the driver for the near loads. Returns the buffer
# or nothing.
proc eco_isolate_far_loads {net name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [eco_driver $net]
  lassign [eco_center [[$driver getInst] getBBox]] x0 y0
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [eco_center [[$iterm getInst] getBBox]] x y
    if {abs($x - $x0) + abs($y - $y0) > $::branch_reach * $dbu} {
      lappend far [sta::db_to_sta_pin $iterm]
    }
  }
  if {![llength $far]} {
    return {}
  }
  set buffer [insert_buffer -buffer_cell $::branch_isolation_buffer -load_pins $far \
    -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
  sta::sta_to_db_inst $buffer
}

# Gives a moved output a chain of its own from the cell that feeds it through buffers and inverters, a
# register or a gate: an inverter where the old path inverts, else a buffer, and a driver beside that
# cell, a repeater about every branch_spacing microns up the west strip and a buffer at the pin. The
# feeding cell's far loads go onto a buffer of their own. The old path's cells that then drive nothing
# are removed. Returns the chain's nets between its cells and the counts of cells added and removed.
proc eco_output_branch {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set net $port_net
  set inversions 0
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      error "eco_output_branch: $port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[eco_input $inst] getNet]
  }
  set source $net
  lassign [eco_center [$inst getBBox]] x0 y0
  lassign [eco_pin_point $bterm] x1 y1
  set base eco_[string map {[ _ ] {}} $port]
  set added [llength [eco_isolate_far_loads $source ${base}_far]]

  # The chain
  set old_driver [eco_driver $port_net]
  $old_driver disconnect
  set first [expr {$inversions % 2 ? $::branch_inverter : $::branch_first_buffer}]
  set run [expr {abs($y1 - $y0) / double($dbu)}]
  set repeaters [expr {max(0, int(ceil($run / $::branch_spacing)) - 1)}]
  set places [list [list $x0 $y0 $first] [list $x0 $y0 $::branch_buffer]]
  for {set k 1} {$k <= $repeaters} {incr k} {
    lappend places [list $x1 [expr {$y0 + ($y1 - $y0) * $k / double($repeaters + 1)}] $::branch_buffer]
  }
  lappend places [list $x1 $y1 $::branch_port_buffer]
  set nets {}
  set input $source
  foreach place $places {
    lassign $place x y master
    set cell [eco_new_cell $master ${base}_[incr added] $x $y]
    [$cell findITerm A] connect $input
    if {$place eq [lindex $places end]} {
      set output $port_net
    } else {
      set output [eco_new_net ${base}_net$added]
      lappend nets $output
    }
    [$cell findITerm Y] connect $output
    set input $output
  }

  # Old path
  set removed 0
  set inst [$old_driver getInst]
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [eco_loads $output]} break
    set input [[eco_input $inst] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set driver [eco_driver $input]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  list [lrange $nets 1 end] $added $removed
}

# Takes a moved input's buffer to its pin at the drive of branch_input_buffer, and takes out the buffers
# that follow it alone, so that it drives the first gate straight over the bank partition on the upper
# layers. Returns its output net and the counts of cells added and removed.
proc eco_input_branch {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "eco_input_branch: $port does not drive a buffer alone"
  }
  set buffer [lindex $loads 0]
  $buffer setLocation {*}[eco_pin_point $bterm]
  eco_join_region $buffer
  $buffer swapMaster [[ord::get_db] findMaster $::branch_input_buffer]
  set net [[$buffer findITerm Y] getNet]
  set removed 0
  while {![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]] || [$next isDoNotTouch]} break
    set after [[$next findITerm Y] getNet]
    if {[llength [$after getBTerms]]} break
    set moved [lmap iterm [$after getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    odb::dbInst_destroy $next
    odb::dbNet_destroy $after
    foreach iterm $moved {
      $iterm connect $net
    }
    incr removed
  }
  list [list $net] 0 $removed
}

# SIZING OF LATE PATHS
# The setup repair takes back its steps on the long buffer chains from the completion buffer to the bank
# partitions, which revision A leaves missed. Each buffer and inverter on a path under the target slack
# at SS takes the next drive of its own threshold, and a swap stays only if the path's end gains and the
# worst slack gets no worse. Held cells are left alone. Returns the count of swaps that stayed.
proc eco_size_late_paths {target passes} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set db [ord::get_db]
  set swaps 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set work {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $target -scene ss] {
      set cells {}
      foreach point [get_property $end points] {
        set cell [[get_property $point pin] instance]
        if {$cell ne "NULL" && [sta::sta_to_db_inst $cell] ne "NULL"} {
          lappend cells [get_full_name $cell]
        }
      }
      lappend work [list [get_property $end endpoint] [lsort -unique $cells]]
    }
    if {![llength $work]} break
    set gained 0
    set done {}
    foreach item $work {
      lassign $item endpoint cells
      foreach name $cells {
        if {[dict exists $done $name]} continue
        dict set done $name 1
        set inst [[ord::get_db_block] findInst $name]
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_.*)$} $master match size flavor]} continue
        foreach ladder $ladders {
          set index [lsearch -exact $ladder $size]
          if {$index < 0 || $index == [llength $ladder] - 1} continue
          set bigger [lindex $ladder $index+1]$flavor
          if {[$db findMaster $bigger] eq "NULL"} continue
          set cell [sta::db_to_sta_inst $inst]
          set before [get_property $endpoint slack_max]
          set wns [sta::worst_slack -max -scene ss]
          replace_cell $cell $bigger
          if {[get_property $endpoint slack_max] > $before + 0.2 && [sta::worst_slack -max -scene ss] >= min($wns, $target)} {
            incr swaps
            set gained 1
          } else {
            replace_cell $cell $master
          }
        }
      }
    }
    if {!$gained} break
  }
  return $swaps
}

# SLEW
# Sign-off holds every net to the slew limit in every mode, and revision A leaves a scan enable net of the
# merge registers at 368 ps on the router's extraction against 320, a BUFx2 driving 95 um and 26 loads.
# With the test controls switching, the driver of each net with a pin over the limit takes the next
# drive of its own threshold until the net's pins are under the limit less the share kept in hand. Held
# cells are left alone. Returns the count of swaps.
proc eco_size_slow_drivers {share} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  unset_case_analysis [get_ports $::switching_ports]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swaps 0
  set done {}
  foreach {match name limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [eco_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $done [$inst getName]] || [$inst isDoNotTouch]} continue
    dict set done [$inst getName] 1
    set cell [sta::db_to_sta_inst $inst]
    set pins [lmap iterm [$net getITerms] { sta::db_to_sta_pin $iterm }]
    while {1} {
      set worst 0
      foreach load $pins {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      }
      if {$worst <= $limit * (1 - $share)} break
      if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] match size flavor]} break
      set bigger {}
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
          set bigger [lindex $ladder $index+1]$flavor
        }
      }
      if {$bigger eq "" || [$db findMaster $bigger] eq "NULL"} break
      replace_cell $cell $bigger
      incr swaps
    }
  }
  read_constraints $::env(SDC)
  return $swaps
}

# ROUTING
# Nets whose wires are taken up: new ones, those that connect other pins than in revision A, and those
# that reach a cell added, moved or resized. Every other net keeps its wires, which the router loads as
# they are.
proc eco_take_up {record} {
  set changes [eco_changes $record]
  set changed {}
  foreach kind {added moved resized} {
    foreach name [dict get $changes $kind] {
      dict set changed $name 1
    }
  }
  set nets [dict get $record nets]
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set reroute [expr {![dict exists $nets $name] || [eco_terms $net] ne [eco_renamed_terms [dict get $nets $name]]}]
    foreach iterm [$net getITerms] {
      if {$reroute} break
      set reroute [dict exists $changed [[$iterm getInst] getName]]
    }
    if {!$reroute || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
  return $touched
}

proc eco_route {report} {
  global bottom_layer top_layer
  global_route -allow_congestion
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1
}
