source flow/scripts/load.tcl
source flow/wqe_cache/eco_rev_b/settings.tcl
source flow/wqe_cache/eco_rev_b/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/reports
eco_record $results/reports/rev_a.record
set record [eco_read_record $results/reports/rev_a.record]
remove_fillers

# PIN MOVE
# Every other pin is fixed for the placer and marked placed again after it, as in revision A. The stored
# constraints of revision A go, so that the moved group takes its new span alone.
set moved [ports $moved_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $moved} continue
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
clear_io_pin_constraints
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
lassign $moved_pin_span low high
set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr {$low * $height}] [expr {$high * $height}]] \
  -pin_names [ports $moved_pins]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
}

# PIN CHECK
# The moved pins must lie in their span and keep revision A's order from south to north; every other pin
# keeps its shapes.
set failures {}
set before [dict get $record pins]
set after [eco_pin_shapes]
dict for {name shapes} $before {
  if {$name ni $moved && [dict get $after $name] ne $shapes} {
    lappend failures "pin $name moved"
  }
}
set order_before [lmap name $moved { list [lindex [dict get $before $name] 0 2] $name }]
set order_after [lmap name $moved { list [lindex [dict get $after $name] 0 2] $name }]
if {[lmap item [lsort -integer -index 0 $order_before] { lindex $item 1 }] ne
    [lmap item [lsort -integer -index 0 $order_after] { lindex $item 1 }]} {
  lappend failures "moved pins changed their order"
}
foreach name $moved {
  lassign [lindex [dict get $after $name] 0] layer x0 y0 x1 y1
  if {$x0 != 0 || $y0 < $low * $height * $dbu || $y1 > $high * $height * $dbu} {
    lappend failures "pin $name lies outside left [format %.2f-%.2f [expr {$low * $height}] [expr {$high * $height}]]"
  }
}

# PORT BUFFERS
# The buffer of each moved port follows its pin into the west strip, where the repair legalizes it. The
# wires of every net on a moved pin or buffer go, and routing lays them again.
set core [$block getCoreArea]
set touched {}
foreach name $moved {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  dict set touched [$net getName] $net
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} continue
  set buffer [lindex $buffers 0]
  set box [$bterm getBBox]
  $buffer setLocation [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "pins: [llength $moved] pins moved, wires of [dict size $touched] nets taken up"

lappend failures {*}[eco_report eco_pins $record]
if {[llength $failures]} {
  write_db $results/1_pins.failed.odb
  error "eco_pins: [join $failures {; }]"
}
write_db $results/1_pins.odb
