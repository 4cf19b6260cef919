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

# A cell's footprint and place. The threshold voltage flavors of a cell share its layout but for the
# implant layers, so a swap between them changes no pin.
proc floor_place {inst} {
  list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [floor_place $inst]
}

# CHANGES
# The changes that the flat step chose, each kept only where its own hold paths at FF keep
# eco_restore_hold_margin on this timing.
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set stream [open $results/reports/floor.changes]
set lines [split [string trim [read $stream]] \n]
close $stream
set applied 0
set kept_back 0
set port_cells {}
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name from to kind
  if {$kind eq "port"} {
    dict set port_cells $name 1
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "floor: $name is not a $from on this database"
  }
  set cell [get_cells $name]
  replace_cell $cell $to
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set hold [find_timing_paths -through $output -path_delay min -scene ff]
  if {[llength $hold] && [get_property $hold slack] < $eco_restore_hold_margin} {
    puts [format "floor: %s stays %s, hold at FF %.1f ps as %s" $name $from [get_property $hold slack] $to]
    replace_cell $cell $from
    incr kept_back
    continue
  }
  incr applied
}
puts "floor: $applied changes applied, $kept_back kept back for hold"

# SLEW
# The ECO's own repair times its taps and new nets on estimated wires, and sign-off read up to 495 ps of
# slew against the limit of 320 on routed ones (B1, the tap of eco_pause_17). With the test controls
# switching, the driver of each net over the limit takes the next drive until the net is under the limit
# less the slew margin, as the top's routed ECO stage does. The clock network is held.
set held [eco_hold_clock_network]
set sized [eco_size_slow_drivers [expr {$slew_margin / 100.0}]]
eco_release $held
read_constraints $::env(SDC)
puts "floor: $sized drivers of nets over the slew limit sized up"

# PLACES AND WIRES
# A larger drive changes the cell's footprint: the changed cells are legalized with every other cell
# held, and each net on a cell whose footprint or place changed is routed again, at twice the spacing
# where its pins span more than eco_spaced_net microns. The chains from the completion FIFO run side by
# side: on revision B1, six of them routed again at the layers' spacing cost a neighbour 3.1 ps. The nets
# of a change for a port's path keep the layers' spacing: the long scan chain nets of A1 and B1 routed
# again at twice the spacing took 16 to 38 ps from their own or a neighbouring chain.
set moved {}
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [floor_place $inst]} {
    dict set moved [$inst getName] 1
  }
}
if {[dict size $moved]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  eco_unlock $locked
  global_connect
  if {[$block findNonDefaultRule eco_pause_spacing] eq "NULL"} {
    create_ndr -name eco_pause_spacing -spacing *2
  }
  set dbu [$block getDbUnitsPerMicron]
  set rerouted 0
  set spaced {}
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] eq [floor_place $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      set length [[$net getWire] getLength]
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      set box [$net getTermBBox]
      if {![dict exists $port_cells [$inst getName]] && ([$box dx] + [$box dy]) / double($dbu) > $eco_spaced_net} {
        assign_ndr -ndr eco_pause_spacing -net [$net getName]
        dict set spaced [$net getName] $length
      }
    }
  }
  puts "floor: [dict size $moved] cells with a new footprint or place, $rerouted nets routed again, [dict size $spaced] at twice the spacing"
  eco_route_held $results/reports/floor_route.drc

  # Among the routed wires, twice the spacing can send a net round a detour: on A1 of the new RTL the tap
  # of rdreq_ready's path to the pause gates came back 267 um long against 178, and the path lost 25 ps.
  # A net whose wire grew by more than floor_detour is routed again at the layers' own spacing.
  set detours 0
  dict for {name length} $spaced {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [[$net getWire] getLength] <= $length * (1 + $floor_detour / 100.0)} continue
    puts [format "floor: %s routed %.1f um long against %.1f, again at the layers' spacing" $name \
      [expr {[[$net getWire] getLength] / double($dbu)}] [expr {$length / double($dbu)}]]
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
    incr detours
  }
  if {$detours} {
    eco_route_held $results/reports/floor_route.drc
  }
}
write_db $results/13_floor.odb

# CHECKS
set violations [router_violations $results/reports/floor.drc_check]
set antennas [check_antennas -report_file $results/reports/floor.antenna]
puts "floor: router violations $violations, antenna violations $antennas"
extract_parasitics -ext_model_file $rules -for_timing
read_constraints $::env(SDC)
set failures [eco_report floor $record]
lappend failures {*}[report_stage floor]
lappend failures {*}[eco_timing_failures floor rdreq_* 0]
if {$violations} {
  lappend failures "$violations router violations"
}
if {$antennas} {
  lappend failures "$antennas antenna violations"
}
if {[llength $failures]} {
  file rename -force $results/13_floor.odb $results/13_floor.failed.odb
  error "floor: [join $failures {; }]"
}
