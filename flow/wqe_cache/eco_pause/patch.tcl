set corners {ss ff}
source flow/scripts/load.tcl
source flow/wqe_cache/eco_pause/settings.tcl
source flow/wqe_cache/eco.tcl
read_db $results/$::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/reports
eco_record $results/reports/base.record
set record [eco_read_record $results/reports/base.record]

# BASE CLOCK ARRIVALS
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
read_constraints $::env(SDC)
set stream [open $results/reports/base.clocks w]
puts $stream [eco_clock_arrivals]
close $stream

# BASE PORT HOLD
# Hold slack at FF of each input port of the base, for the routing stage's threshold voltage restore.
set stream [open $results/reports/base.port_hold w]
foreach port [get_ports [all_inputs -no_clocks]] {
  set path [find_timing_paths -from $port -path_delay min -scene ff]
  if {[llength $path]} {
    puts $stream [format "%s %.1f" [get_full_name $port] [get_property $path slack]]
  }
}
close $stream

# BASE PORT SETUP
# Setup slack at SS of each input and output port of the base, for the routing stage's threshold voltage
# restore.
set stream [open $results/reports/base.port_setup w]
foreach port [get_ports [all_inputs -no_clocks]] {
  set path [find_timing_paths -from $port -path_delay max -scene ss]
  if {[llength $path]} {
    puts $stream [format "%s %.1f" [get_full_name $port] [get_property $path slack]]
  }
}
foreach port [get_ports [all_outputs]] {
  set path [find_timing_paths -to $port -path_delay max -scene ss]
  if {[llength $path]} {
    puts $stream [format "%s %.1f" [get_full_name $port] [get_property $path slack]]
  }
}
close $stream
remove_fillers

# Cells and nets of the netlist by their written names, in which the database escapes brackets.
proc patch_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco_patch: no cell $name"
}

proc patch_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $name match cell pin]} {
    set net [[[patch_inst $cell] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco_patch: $name drives no net"
    }
    return $net
  }
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {[string match eco_* $name]} {
    return [odb::dbNet_create $block $name]
  }
  error "eco_patch: no net $name"
}

# PATCH
# New cells and their connections, the data pins of the changed registers moved onto the new logic, and
# spare flops renamed after the new registers. Spare flops stay untouched for the repairs.
set stream [open $eco_patch]
set lines [split [string trim [read $stream]] \n]
close $stream
set new_cells {}
set dropped {}
set anchored {}
foreach line $lines {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields kind name master
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      lappend new_cells $inst
    }
    connect {
      lassign $fields kind name pin net
      [[patch_inst $name] findITerm $pin] connect [patch_net $net]
    }
    sink {
      lassign $fields kind name pin net
      set inst [patch_inst $name]
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin]
      lappend dropped [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $net]
      $inst setDoNotTouch $keep
    }
    place {
      lassign $fields kind name neighbour
      [patch_inst $name] setLocation {*}[[patch_inst $neighbour] getLocation]
      dict set anchored $name 1
    }
    join {
      lappend ::eco_clock_joins [lindex $fields 1]
    }
    rename {
      lassign $fields kind name new_name
      set inst [patch_inst $name]
      $inst rename $new_name
      dict set ::eco_renamed $name $new_name
    }
    default {
      error "eco_patch: unread line $line"
    }
  }
}
set stream [open $results/reports/renamed w]
puts $stream $::eco_renamed
close $stream
set stream [open $results/reports/joins w]
puts $stream $::eco_clock_joins
close $stream

# DEAD LOGIC
# The base cells that fed only the moved data pins now drive nothing and go, back to the registers. A net
# can be queued twice, by two inputs that it drives, so a destroyed net is remembered and passed over.
set removed 0
set queue $dropped
set destroyed [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $destroyed $net]} continue
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads]} continue
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
  if {[llength [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }]] > 1} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend queue [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  incr removed
}

# PLACES
# Each new cell goes to the center of the base cells on its nets, the drivers of its inputs and the loads
# of its output, or, with none, of the new cells on them.
proc patch_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend neighbours $cell
      }
    }
  }
  return $neighbours
}

# The register that a new gate's output alone feeds, or NULL.
proc patch_register_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} continue; set other }]
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [[lindex $loads 0] getInst]
    if {[$load findITerm CLK] ne "NULL" && [[lindex $loads 0] getMTerm] ne [[$load findITerm CLK] getMTerm]} {
      return $load
    }
  }
  return NULL
}

set new_names [lmap inst $new_cells { $inst getName }]
set places {}
foreach inst $new_cells {
  if {[dict exists $anchored [$inst getName]]} {
    dict set places [$inst getName] [list {*}[$inst getLocation] fixed]
  }
}

# A gate that alone feeds a register's data sits beside it, so the register's far inputs come from other
# registers with a whole cycle to spare, while a port's late input keeps a short wire. Placed at the
# center of its other neighbours, the pause's last gate ahead of the held read register landed 300 um
# away, beside the pause register, and the port's path crossed the die.
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict exists $places $name]} continue
  set register [patch_register_load $inst]
  if {$register eq "NULL"} continue
  if {[dict exists $places [$register getName]]} {
    dict set places $name [dict get $places [$register getName]]
  } elseif {[$register getName] ni $new_names} {
    dict set places $name [list {*}[eco_center [$register getBBox]] fixed]
  }
}

foreach inst $new_cells {
  if {[dict exists $places [$inst getName]]} continue
  set points {}
  foreach cell [patch_neighbours $inst] {
    if {[$cell getName] in $new_names} continue
    lappend points [eco_center [$cell getBBox]]
  }
  if {[llength $points]} {
    dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}] fixed]
  }
}
lassign [eco_center [$block getCoreArea]] core_x core_y
for {set round 0} {$round < $patch_place_rounds} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 2] eq "fixed"} continue
    set points {}
    foreach cell [patch_neighbours $inst] {
      if {[dict exists $places [$cell getName]]} {
        lappend points [lrange [dict get $places [$cell getName]] 0 1]
      }
    }
    if {[llength $points]} {
      dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}] free]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
eco_legalize $record
global_connect

puts "eco_patch: [llength $new_cells] cells added, $removed base cells removed, [dict size $::eco_renamed] spare flops renamed"

set failures [eco_report eco_patch $record]
if {[llength $failures]} {
  write_db $results/1_patch.failed.odb
  error "eco_patch: [join $failures {; }]"
}
write_db $results/1_patch.odb
