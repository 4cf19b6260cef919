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

# TAP BUFFERS
# New loads of a base net farther than tap_reach microns from every base pin of the net hang on a buffer of
# their own beside the net's driver. So the base net keeps its wire and the base driver its size below, and
# the net gains one small input beside its driver; the repair sizes the buffer for the new wire.
proc eco_tap_far_loads {record reach buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base_nets [dict get $record nets]
  set base_cells [dict get $record cells]
  set added [dict get [eco_changes $record] added]
  set nets {}
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[dict exists $base_nets [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set taps 0
  set margin [expr {$reach * $dbu}]
  dict for {name net} $nets {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] ||
        ![dict exists $base_cells [eco_base_name [[$driver getInst] getName]]]} continue
    set base_terms [eco_renamed_terms [dict get $base_nets $name]]
    set base_points {}
    set new_loads {}
    foreach iterm [$net getITerms] {
      lassign [eco_center [[$iterm getInst] getBBox]] x y
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $base_terms} {
        lappend base_points [list $x $y]
      } elseif {![$iterm isOutputSignal]} {
        lappend new_loads [list $iterm $x $y]
      }
    }
    set far {}
    foreach item $new_loads {
      lassign $item iterm x y
      set near 0
      foreach point $base_points {
        lassign $point px py
        if {abs($x - $px) + abs($y - $py) <= $margin} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend far [sta::db_to_sta_pin $iterm]
      }
    }
    if {![llength $far]} continue
    lassign [eco_center [[$driver getInst] getBBox]] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $buffer -load_pins $far -location $location -buffer_name eco_pause_tap \
      -net_name eco_pause_tap_net
    puts "eco_repair: [llength $far] new loads of $name on a tap buffer"
    incr taps
  }
  return $taps
}
puts "eco_repair: [eco_tap_far_loads $record $tap_reach $tap_buffer] tap buffers"

# The scope without its base gates and nets.
proc eco_new_only_scope {record scope} {
  lassign $scope nets cells
  set base_cells [dict get $record cells]
  set base_nets [dict get $record nets]
  foreach name [dict keys $cells] {
    if {[dict exists $base_cells [eco_base_name $name]]} {
      dict unset cells $name
    }
  }
  foreach name [dict keys $nets] {
    if {[dict exists $base_nets $name]} {
      dict unset nets $name
    }
  }
  list $nets $cells
}

# SCOPE
# Only the new cells and the nets that they or the renamed spare flops touch may change. Every base cell,
# the registers and the clock network are held, and no logic is rebuilt.
set scope [eco_added_scope $record]

# BASE GATES AND NETS HELD
# A base gate that drives a net with new loads is held at its base size and place, and the base net is not
# buffered again: the new loads at its base pins stay on it as they are, the others are on a tap buffer,
# which keeps its size while the repair buffers the tap's own net. A
# base gate sized or moved changes its input pins, and the nets into it are routed again: on revision B1
# the inverter _18497_, sized for four new loads, took the ready net after rebuffer7655 from its 41 um on
# M7 to 30 um of M5 in jogs, and rdreq_ready lost 4.6 ps of setup in the next gate. A base net buffered
# again changes the base paths through it.
set scope [eco_new_only_scope $record $scope]
set held [eco_hold $scope]
foreach inst [$block getInsts] {
  if {[string match eco_pause_tap* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set locked [eco_lock [lindex $scope 1]]
set_opt_config -keep_port_buffers $keep_port_buffers -keep_logic 1 -copy_registers off -area_per_period $eco_area_per_period
puts "eco_repair: [dict size [lindex $scope 0]] nets and [dict size [lindex $scope 1]] cells in scope,\
  [eco_upper_layers $record $patch_long_net $patch_layers] long new nets on $patch_layers"

estimate_parasitics -placement
read_constraints $::env(SDC)
set stream [open $results/reports/eco_repair.before w]
foreach corner $corners {
  puts $stream [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $stream [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
close $stream

# REPAIR
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_remap -skip_cell_moves -skip_placing_again
eco_unlock $locked
eco_legalize $record
global_connect
eco_release $held

set stream [open $results/reports/eco_repair.after w]
foreach corner $corners {
  puts $stream [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $stream [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
close $stream
report_checks -path_delay max -through [get_nets [dict keys [lindex $scope 0]]] -group_path_count 20 -format end -digits 1 \
  > $results/reports/eco_repair.paths

set failures [eco_report eco_repair $record]
lappend failures {*}[report_stage eco_repair]
if {[llength $failures]} {
  write_db $results/2_repair.failed.odb
  error "eco_repair: [join $failures {; }]"
}
write_db $results/2_repair.odb
