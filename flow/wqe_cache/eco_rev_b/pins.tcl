set corners {ss ff}
source flow/scripts/load.tcl
source flow/wqe_cache/eco_rev_b/settings.tcl
source flow/wqe_cache/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl
source flow/scripts/pin_order.tcl

set block [ord::get_db_block]
file mkdir $results/reports
eco_record $results/reports/rev_a.record
set record [eco_read_record $results/reports/rev_a.record]

# REVISION A CLOCK ARRIVALS
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
read_constraints $::env(SDC)
set stream [open $results/reports/rev_a.clocks w]
puts $stream [eco_clock_arrivals]
close $stream
remove_fillers

# PIN MOVE
# Every other pin is fixed for the placer, and each pin takes back its own status after it. Revision A's
# stored constraints go, so that the moved group takes its new region alone; the database keeps the
# group and its order.
lassign [eco_moved_plan $moved_pin_file $moved_pins] region order
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $order} continue
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
clear_io_pin_constraints
set_io_pin_constraint -region $region -pin_names $order
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
dict for {name status} [dict get $record pin_status] {
  foreach bpin [[$block findBTerm $name] getBPins] state $status {
    $bpin setPlacementStatus $state
  }
}

# PIN CHECK
set failures [eco_pin_failures $record $order]
lappend failures {*}[eco_pin_place_failures $record $region $order]

# WIRES
# The wires of every net on a moved pin go, and routing lays them again.
set touched 0
foreach name $order {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco_pins: [llength $order] pins moved to $region, wires of $touched nets taken up"

lappend failures {*}[eco_report eco_pins $record]
if {[llength $failures]} {
  write_db $results/1_pins.failed.odb
  error "eco_pins: [join $failures {; }]"
}
write_db $results/1_pins.odb
