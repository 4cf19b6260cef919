# Behind a clock tree both corners are timed, and the port budgets follow the tree.
set clock_tree [expr {$::env(CLOCK_TREE) == 1}]
if {$clock_tree} {
  set corners {ss ff}
}
source flow/scripts/load.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built $clock_tree
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

global_route -allow_congestion -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must come out empty; it is kept so that a
# rule that appears is seen.
set antennas [check_antennas -report_file $results/reports/route_global.antenna]
puts "route_global: antenna violations $antennas"

# CONGESTION MAP
# Usage over capacity of every gcell, the highest of its signal layers, one row of gcells a line, for the
# congestion picture; overflow adds up the tracks over capacity.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lassign [split $signal_layers -] lowest highest
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= [[[[ord::get_db] getTech] findLayer $lowest] getRoutingLevel]} {
    if {$level <= [[[[ord::get_db] getTech] findLayer $highest] getRoutingLevel]} {
      lappend layers $layer
    }
  }
}
set overflow 0
set stream [open $results/reports/route_global.gcells w]
puts $stream "die [lmap value [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] { expr {$value / 1000.0} }]"
puts $stream "x [lmap x $xs { expr {$x / 1000.0} }]"
puts $stream "y [lmap y $ys { expr {$y / 1000.0} }]"

# Over a macro or partition only the layers above its obstructions count, since its own tracks show as used.
set floor {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $stream "block [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]"
  set obstructed 0
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set obstructed [expr {max($obstructed, [$layer getRoutingLevel])}]
    }
  }
  for {set i 0} {$i < [llength $xs]} {incr i} {
    if {[lindex $xs $i] < [$box xMin] || [lindex $xs $i] >= [$box xMax]} continue
    for {set j 0} {$j < [llength $ys]} {incr j} {
      if {[lindex $ys $j] < [$box yMin] || [lindex $ys $j] >= [$box yMax]} continue
      dict set floor $i,$j $obstructed
    }
  }
}
for {set j 0} {$j < [llength $ys]} {incr j} {
  set row {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set worst 0.0
    set lowest_level 0
    if {[dict exists $floor $i,$j]} {
      set lowest_level [dict get $floor $i,$j]
    }
    foreach layer $layers {
      if {[$layer getRoutingLevel] <= $lowest_level} continue
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
      }
      if {$capacity > 0} {
        set worst [expr {max($worst, double($usage) / $capacity)}]
      } elseif {$usage > 0} {
        set worst 9.99
      }
    }
    lappend row [format %.2f $worst]
  }
  puts $stream "row $row"
}
close $stream
puts [format "route_global: overflow %d tracks" [expr {round($overflow)}]]
set stream [open $results/reports/route_global.overflow w]
puts $stream [format "overflow_tracks %d" [expr {round($overflow)}]]
close $stream

set stream [open $results/reports/route_global.overflow a]
puts $stream "antenna_violations $antennas"
close $stream

finish_stage route_global $::env(DATABASE)
