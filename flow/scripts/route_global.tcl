source flow/scripts/load.tcl
read_db $results/9_place_detail.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

global_route -allow_congestion -verbose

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

finish_stage route_global 10_route_global
