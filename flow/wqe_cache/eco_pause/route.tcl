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
# holds every other base gate at its base size. Sizing a base gate on the routed database changes its input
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
  list $nets $cells
}

# HELD CLOCK WIRES
# The router moves wires of other nets to make way for the ones it routes, clock wires among them: on
# revision B1 the wire from the root buffer of the completion FIFO's gated tree was laid again longer, and
# a register's clock arrived 5.6 ps later than on revision B. So each clock net that keeps its wire is held
# while the router runs: its wire is detached from the net and its shapes stand as the net's special
# wires, which the router keeps and routes around. Afterwards the special wires go and the same wire is
# attached again; a leaf that a new register joins has lost its wire and is routed as any changed net.
# The router keeps only the layer's own spacing from a special wire, not the double spacing of the tree's
# non-default rule: held so, revision B1's trunks got 148 um of moved neighbours at the least spacing
# (17 um on revision B), up to 11 fF more, and clock arrivals moved by up to 39 ps. So beside each
# segment of a held net with that rule, on M4 and above, a routing blockage as wide as the difference
# stands on each side, one spacing off the wire, while the router runs.
proc eco_hold_clock_wires {} {
  set block [ord::get_db_block]
  set held {}
  set keepouts {}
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
      set extra [dict get $widen [$layer getName]]
      set gap [$layer getSpacing]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        if {$x1 - $x0 <= $y1 - $y0} continue
        lappend keepouts [odb::dbObstruction_create $block $layer $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $gap + $extra}]]
        lappend keepouts [odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $gap - $extra}] $x1 [expr {$y0 - $gap}]]
      } else {
        if {$y1 - $y0 <= $x1 - $x0} continue
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $extra}] $y1]
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $gap - $extra}] $y0 [expr {$x0 - $gap}] $y1]
      }
    }
    set items [eco_wire_items $wire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $items]
  }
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

proc eco_route_held {report} {
  lassign [eco_hold_clock_wires] held keepouts
  eco_route $report
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  puts "eco_route: [eco_release_wires $held] clock nets held while routing, [llength $keepouts] blockages beside them"
}

# ROUTING
puts "eco_route: [eco_take_up $record] nets routed again, [eco_upper_layers $record $patch_long_net $patch_layers] of the new ones on $patch_layers"
eco_route_held $results/reports/eco_route.drc

# ROUTED REPAIR
# The new paths are sized and buffered once more on extracted wires, with the same scope and holds, and
# the nets that the repair changes are routed again.
set_opt_config -keep_port_buffers $keep_port_buffers -keep_logic 1 -copy_registers off -area_per_period $eco_area_per_period
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set scope [eco_routed_scope $record [eco_added_scope $record]]
set held [eco_hold $scope]
set locked [eco_lock [lindex $scope 1]]
repair_timing -setup -setup_margin $eco_routed_setup_margin -skip_remap -skip_cell_moves -skip_placing_again \
  -skip_last_gasp
repair_timing -hold -hold_margin $eco_routed_hold_margin -hold_missed_only -skip_remap -skip_cell_moves \
  -skip_placing_again
eco_unlock $locked
eco_release $held
eco_legalize $record
global_connect
puts "eco_route: [eco_take_up $record] nets routed again after the repair"
eco_upper_layers $record $patch_long_net $patch_layers
eco_route_held $results/reports/eco_route.drc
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
