set corners {ss}
source flow/scripts/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set report [open $::env(REPORT) w]
set failures {}

# Wire model in fF and ohm per micron, from the SI values of the estimator.
set wire_cap [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set wire_res [expr {[est::wire_signal_resistance $scene] * 1e-6}]
puts $report "database $::env(DATABASE)"
puts $report "constraints $::env(SDC)"
puts $report [format "wire_model layers %s cap_ff_per_um %.4f res_ohm_per_um %.2f" $signal_wire_layers $wire_cap $wire_res]

# HELPERS
proc center {box} {
  list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Distance from a point to the nearest point of the ECO region.
proc region_distance {point} {
  lassign [eco_region] x0 y0 x1 y1
  lassign $point x y
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  expr {$dx + $dy}
}

proc pin_label {iterm} {
  set inst [$iterm getInst]
  format "%s/%s (%s) at %.1f %.1f" [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] \
    [[$inst getMaster] getName] {*}[center [$iterm getBBox]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net of a pin, or an empty string where it is unconnected.
proc net_of {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : $net}
}

proc sta_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

# Register instances by their RTL name, without the escapes and the cell suffix.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*?)\$_} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    lappend ::failures "register $name not found"
    return ""
  }
  dict get $::registers $name
}

# ECO REGION
lassign [eco_region] eco_x0 eco_y0 eco_x1 eco_y1
puts $report [format "eco_region %.3f %.3f %.3f %.3f" $eco_x0 $eco_y0 $eco_x1 $eco_y1]

# The repair buffers the tie net's long fanout, so a spare input may sit behind one of those buffers.
set tie_net [$block findNet spare_tie_low]
set tie_nets [list $tie_net]
for {set k 0} {$k < [llength $tie_nets]} {incr k} {
  foreach iterm [[lindex $tie_nets $k] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $tie_nets} {
        lappend tie_nets [$out getNet]
      }
    }
  }
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ne "spare_tie"} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

# A spare is free when its output is unconnected, or on its own scan net alone, and every data input is
# tied low. A clocked spare must also see clk at its clock pin.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set name [[$iterm getMTerm] getName]
    set net [net_of $iterm]
    if {[$iterm isOutputSignal]} {
      if {$net ne "" && [$net getName] ne "[$inst getName]_scan"} { return 0 }
    } elseif {$name eq "CLK"} {
      if {$net eq "" || [llength [get_property [sta_pin $iterm] clocks]] == 0} { return 0 }
    } elseif {$name ni {SE SI}} {
      if {$net eq "" || $net ni $::tie_nets} { return 0 }
    }
  }
  return 1
}

# The clocked spares were swapped for their scan twins along with every other flop.
set expected {}
foreach {master count} $spare_cells {
  set base [lindex [split $master _] 0]
  if {[dict exists $scan_twins $base]} {
    set master [string map [list $base [dict get $scan_twins $base]] $master]
  }
  dict set expected $master $count
}
set flops 0
set gates 0
dict for {master count} $expected {
  set found [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}]
  set free [llength [lmap inst $found { if {![spare_free $inst]} continue; set inst }]]
  set xs {}
  set ys {}
  set inside 0
  foreach inst $found {
    lassign [center [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
    if {$x >= $eco_x0 && $x <= $eco_x1 && $y >= $eco_y0 && $y <= $eco_y1} { incr inside }
  }
  set span [expr {[llength $xs] ? [format " x %.1f-%.1f y %.1f-%.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] : ""}]
  puts $report [format "spares %s expected %d found %d free %d inside_region %d%s" \
    $master $count [llength $found] $free $inside $span]
  if {$free != $count || $inside != $count} {
    lappend failures "spares $master: $free free and $inside inside the region of $count"
  }
  if {[string match SDF* $master]} { incr flops $free } else { incr gates $free }
}
puts $report "spares clocked_flops $flops gates $gates"
if {$flops == 0 || $gates == 0} {
  puts $report "legs: FAILED, no free spares"
  close $report
  error "legs: no free spares in [file tail $::env(DATABASE)]"
}
set spare_flop [lindex [dict get $spares SDFHx1_ASAP7_75t_L] 0]
puts $report [format "spares clock_arrival_ps %.1f" [get_property [sta_pin [$spare_flop findITerm CLK]] arrival_max_rise]]

# EXISTING NETS
# Every register that the change reads or whose next state it changes, with the driver and loads of
# its output and of its data input.
proc describe_net {label net} {
  if {$net eq ""} {
    puts $::report "net $label unconnected"
    return
  }
  set driver [driver_of $net]
  set loads [lmap iterm [$net getITerms] { if {$iterm eq $driver} continue; set iterm }]
  puts $::report [format "net %s %s driver %s loads %d" $label [string map {\\ {}} [$net getName]] \
    [expr {$driver eq "" ? "none" : [pin_label $driver]}] [llength $loads]]
  foreach load [lrange $loads 0 7] {
    puts $::report "  load [pin_label $load]"
  }
}

set read_registers {
  u_regs.state[0] u_regs.state[1] u_regs.cfg_write u_regs.access_addr_held[0] u_regs.access_addr_held[1]
  u_regs.access_addr_held[2] u_regs.access_addr_held[3] u_regs.cfg_wdata[0] u_regs.done_rdata[0]
  u_regs.done_rdata[1] u_west.rdreq_valid u_west.fetch_rdreq_ready u_west.rdreq_skid_valid
}
foreach name $read_registers {
  set inst [register $name]
  if {$inst eq ""} continue
  puts $report [format "register %s %s at %.1f %.1f region_distance %.1f" $name [[$inst getMaster] getName] \
    {*}[center [$inst getBBox]] [region_distance [center [$inst getBBox]]]]
  puts $report [format "register %s setup_slack_ps_at_D %s" $name [get_property [sta_pin [$inst findITerm D]] slack_max]]
  describe_net "$name.QN" [net_of [$inst findITerm QN]]
  describe_net "$name.D" [net_of [$inst findITerm D]]
}

set fetch_ready [$block findITerm u_fetch/rdreq_ready]
if {$fetch_ready eq ""} {
  lappend failures "pin u_fetch/rdreq_ready not found"
} else {
  puts $report [format "pin u_fetch/rdreq_ready at %.1f %.1f region_distance %.1f" \
    {*}[center [$fetch_ready getBBox]] [region_distance [center [$fetch_ready getBBox]]]]
  describe_net u_fetch/rdreq_ready [net_of $fetch_ready]
}

# READ MUX
# The combinational fan-in of the read data registers, back to registers, ports and partitions.
proc fan_in {iterm depth} {
  set cone {}
  set front [list $iterm]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach sink $front {
      set net [net_of $sink]
      if {$net eq ""} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $cone $inst] || [string match SDF* $master] || [string match DFF* $master] || [$inst isBlock]} continue
      dict set cone $inst $level
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set front $next
  }
  dict keys $cone
}

foreach name {u_regs.done_rdata[0] u_regs.done_rdata[1]} {
  set inst [register $name]
  if {$inst eq ""} continue
  set cone [fan_in [$inst findITerm D] 12]
  set xs [lmap cell $cone { lindex [center [$cell getBBox]] 0 }]
  set ys [lmap cell $cone { lindex [center [$cell getBBox]] 1 }]
  set nearest [tcl::mathfunc::min {*}[lmap cell $cone { region_distance [center [$cell getBBox]] }]]
  puts $report [format "read_mux %s cells %d x %.1f-%.1f y %.1f-%.1f region_distance_min %.1f" $name [llength $cone] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $nearest]
}

# MODULES
# Where the registers of each top-level module sit, and how full the rows are around them.
proc window_use {x0 y0 x1 y1} {
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    lassign [center [$inst getBBox]] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  expr {$used / (($x1 - $x0) * ($y1 - $y0))}
}

foreach module {u_regs u_ahb_slave u_ahb_bridge u_merge u_cpl_steer u_west u_east} {
  set xs {}
  set ys {}
  dict for {name inst} $registers {
    if {![string match $module.* $name]} continue
    lassign [center [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    lappend failures "module $module has no registers"
    continue
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  set x_mean [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set y_mean [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set window [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  if {[lindex $window 2] - [lindex $window 0] < 5.0 || [lindex $window 3] - [lindex $window 1] < 5.0} {
    set window [list [expr {$x_mean - 5}] [expr {$y_mean - 5}] [expr {$x_mean + 5}] [expr {$y_mean + 5}]]
  }
  puts $report [format "module %s registers %d mean %.1f %.1f middle_80_percent x %.1f-%.1f y %.1f-%.1f row_use %.2f region_distance %.1f" \
    $module $count $x_mean $y_mean [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high] \
    [window_use {*}$window] [region_distance [list $x_mean $y_mean]]]
}

# TRIALS
# Each trial joins a spare to a far pin in memory, estimates the wires, reads the leg and puts every
# connection back. Nothing is written to a database.
set undo {}
set trial_nets {}

# Spares are kept from the repair by dont_touch, which is lifted for the trial alone.
proc attach {iterm net} {
  set inst [$iterm getInst]
  lappend ::undo [list $iterm [net_of $iterm] [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  if {[net_of $iterm] ne ""} { $iterm disconnect }
  $iterm connect $net
}

proc trial_net {} {
  set net [odb::dbNet_create $::block legs_trial_[llength $::trial_nets]_[clock clicks]]
  lappend ::trial_nets $net
  return $net
}

proc restore {} {
  foreach entry [lreverse $::undo] {
    lassign $entry iterm net dont_touch
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne ""} { $iterm connect $net }
    $inst setDoNotTouch $dont_touch
  }
  foreach net $::trial_nets {
    odb::dbNet_destroy $net
  }
  set ::undo {}
  set ::trial_nets {}
  estimate_parasitics -placement
}

proc nearest_spare {master point} {
  set best ""
  foreach inst [dict get $::spares $master] {
    if {![spare_free $inst]} continue
    set distance [manhattan [center [$inst getBBox]] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc check_value {kind net} {
  sta::redirect_string_begin
  report_check_types -$kind -verbose -net [sta::db_to_sta_net $net]
  set text [sta::redirect_string_end]
  set pattern [expr {$kind eq "max_capacitance" ? {max capacitance\s+([0-9.]+)} : {max slew\s+([0-9.]+)}}]
  if {![regexp $pattern $text -> limit]} {
    lappend ::failures "no $kind check on [$net getName]"
    return 0.0
  }
  return $limit
}

# Latest arrival at a pin for an edge, or for either edge; a pin with no arrival reads as -1e9.
proc arrival {iterm edge} {
  set property [expr {$edge eq "max" ? "arrival_max" : "arrival_max_$edge"}]
  set value [get_property [sta_pin $iterm] $property]
  expr {[string is double -strict $value] ? $value : -1e9}
}

# Reads the leg from the driver's clock pin or latest input to the far load and writes one row.
proc measure {leg driver load} {
  estimate_parasitics -placement
  set net [net_of $driver]
  set sta_net [sta::db_to_sta_net $net]
  set total [expr {[$sta_net capacitance $::scene max] * 1e15}]
  set wire [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]
  set max_cap [check_value max_capacitance $net]
  set slew_limit [check_value max_slew $net]
  set slew [get_property [sta_pin $load] slew_max]
  set clock_pin [[$driver getInst] findITerm CLK]
  if {$clock_pin ni {"" NULL}} {
    set launch [arrival $clock_pin rise]
  } else {
    set launch [tcl::mathfunc::max {*}[lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal]} continue
      arrival $iterm max
    }]]
  }
  set driver_delay [expr {[arrival $driver max] - $launch}]
  set wire_delay [expr {max([arrival $load rise] - [arrival $driver rise], [arrival $load fall] - [arrival $driver fall])}]
  set slack [get_property [sta_pin $load] slack_max]
  set from [center [$driver getBBox]]
  set to [center [$load getBBox]]
  set inst [$driver getInst]
  puts $::report [format "leg %s driver %s load %s manhattan_um %.1f estimated_wire_um %.1f wire_cap_ff %.2f\
    net_cap_ff %.2f max_cap_ff %.2f slew_ps %.1f slew_limit_ps %.1f driver_delay_ps %.1f wire_delay_ps %.1f\
    delay_ps %.1f setup_slack_ps %s" $leg [pin_label $driver] [pin_label $load] [manhattan $from $to] \
    [expr {$wire / $::wire_cap}] $wire $total $max_cap $slew $slew_limit $driver_delay $wire_delay \
    [expr {$driver_delay + $wire_delay}] $slack]
  sta::redirect_string_begin
  report_checks -through [sta_pin $load] -fields {slew cap} -digits 1
  set path [sta::redirect_string_end]
  foreach line [split [string trimright $path] \n] {
    puts $::report "  | $line"
  }
}

# The output net of a spare, made for the trial where it has none. A spare flop keeps its scan load.
proc spare_output {inst} {
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {[net_of $output] eq ""} {
    attach $output [trial_net]
  }
  return $output
}

# A spare flop drives the far pin from its output.
proc flop_leg {leg load} {
  set flop [nearest_spare SDFHx1_ASAP7_75t_L [center [$load getBBox]]]
  attach $load [net_of [spare_output $flop]]
  measure $leg [$flop findITerm QN] $load
  restore
}

# A spare gate drives the far pin, with both inputs on the output of the nearest spare flop, so that
# the leg has a clocked start.
proc gate_leg {leg master load} {
  set gate [nearest_spare $master [center [$load getBBox]]]
  set flop [nearest_spare SDFHx1_ASAP7_75t_L [center [$gate getBBox]]]
  set source [net_of [spare_output $flop]]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      attach $iterm $source
    }
  }
  set output [spare_output $gate]
  attach $load [net_of $output]
  measure $leg $output $load
  restore
}

# An existing net gets the data input of the nearest spare flop as one more load.
proc tap_leg {leg net} {
  set driver [driver_of $net]
  set flop [nearest_spare SDFHx1_ASAP7_75t_L [center [$driver getBBox]]]
  attach [$flop findITerm D] $net
  measure $leg $driver [$flop findITerm D]
  restore
}

# The next-state logic of a register goes through a spare gate and back: the old data net feeds the
# gate in the ECO region, and the gate drives the register's data input.
proc loop_leg {leg master register} {
  set load [$register findITerm D]
  set old [net_of $load]
  set gate [nearest_spare $master [center [$load getBBox]]]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      attach $iterm $old
      lappend inputs $iterm
    }
  }
  set output [spare_output $gate]
  attach $load [net_of $output]
  measure "$leg.out" $output $load
  measure "$leg.in" [driver_of $old] [lindex $inputs 0]
  restore
}

set nets_before [llength [$block getNets]]
set slack_before [sta::worst_slack -max]

# ECO REGION TO REGISTER BLOCK AND HOST READ PORT
set far_registers {u_regs.done_rdata[0] u_regs.done_rdata[1] u_west.rdreq_valid u_west.fetch_rdreq_ready}
foreach name $far_registers {
  set inst [register $name]
  if {$inst eq ""} continue
  set load [$inst findITerm D]
  flop_leg "spare_flop->$name.D" $load
  gate_leg "spare_nand2->$name.D" NAND2x1_ASAP7_75t_L $load
  gate_leg "spare_nor2->$name.D" NOR2x1_ASAP7_75t_L $load
}

# The strongest spares of the region on the longest leg, for comparison with the x1 gates.
set inst [register u_regs.done_rdata[0]]
if {$inst ne ""} {
  gate_leg "spare_inv2->u_regs.done_rdata[0].D" INVx2_ASAP7_75t_L [$inst findITerm D]
  gate_leg "spare_buf4->u_regs.done_rdata[0].D" BUFx4_ASAP7_75t_L [$inst findITerm D]
}

# REGISTER BLOCK AND HOST READ PORT TO ECO REGION
foreach name {u_regs.state[0] u_regs.state[1] u_regs.cfg_write u_regs.access_addr_held[0] u_regs.access_addr_held[1]
  u_regs.access_addr_held[2] u_regs.access_addr_held[3] u_regs.cfg_wdata[0] u_west.rdreq_valid
  u_west.fetch_rdreq_ready u_west.rdreq_skid_valid} {
  set inst [register $name]
  if {$inst eq ""} continue
  tap_leg "$name.QN->spare_flop" [net_of [$inst findITerm QN]]
}

# ROUND TRIPS
foreach name $far_registers {
  set inst [register $name]
  if {$inst eq ""} continue
  loop_leg "$name.D_via_spare_nand2" NAND2x1_ASAP7_75t_L $inst
}

# RESULT
# Every trial must have been put back.
set slack_after [sta::worst_slack -max]
puts $report [format "restored nets %d of %d worst_setup_slack_ps %.3f of %.3f" [llength [$block getNets]] $nets_before \
  $slack_after $slack_before]
if {[llength [$block getNets]] != $nets_before || abs($slack_after - $slack_before) > 0.001} {
  lappend failures "the trials were not put back"
}
foreach failure $failures {
  puts $report "failure $failure"
}
puts $report "legs: [expr {[llength $failures] ? {FAILED} : {complete}}]"
close $report
if {[llength $failures]} {
  error "legs: [join $failures {; }]"
}
