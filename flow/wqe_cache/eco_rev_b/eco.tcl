# REVISION A RECORD
# Cells with master, place and orientation, the connections of every net, the clock network and the pin
# shapes, as a Tcl dictionary. Fillers are left out, since every final fills its rows anew.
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
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [eco_terms $net]
    dict set nets [$net getName] $terms
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] $terms
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend clock_cells [[$iterm getInst] getName]
        }
      }
    }
  }
  set stream [open $file w]
  puts $stream [list cells $cells nets $nets clock_nets $clock_nets clock_cells [lsort -unique $clock_cells] pins [eco_pin_shapes]]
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
    set name [$inst getName]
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
    if {[$block findInst $name] eq "NULL"} {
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
    } elseif {[eco_terms $net] ne $terms} {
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
  foreach kind {added moved resized removed clock} {
    foreach item [dict get $changes $kind] {
      puts $stream "$kind $item"
    }
  }
  close $stream
  puts [format "%s: %d added, %d moved, %d resized, %d removed against revision A, %d clock changes" \
    $stage $added $moved $resized $removed [llength [dict get $changes clock]]]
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

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Legalizes the cells that are new or changed against revision A, with every other cell locked where it
# stands.
proc eco_legalize {record} {
  set cells [dict get $record cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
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
