source flow/scripts/load.tcl
read_db $results/6_place_global.odb
read_constraints $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
}

# Returns the flop whose D reads this net, directly or through one inverter or buffer.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [[$inst getMaster] getName] in $::scan_masters} {
      return $inst
    }
    if {$pin eq "A" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# SCAN FLOPS BY CLOCK
# Placement may have resized a scan flop to a drive that has no plain twin, so every scan master counts.
set scan_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match $scan_flop_pattern [$master getName]]} {
      lappend scan_masters [$master getName]
    }
  }
}
set flops {}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend flops [clock_port [$inst findITerm CLK]] $inst
  incr scan_flop_count
}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    error "scan stitch: [llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chains"
  }
}

# SYNCHRONIZERS
# A first stage travels with its second stage, so that its output feeds nothing but the next flop.
set second_stage {}
foreach inst [concat {*}[dict values $flops]] {
  if {![string match $synchronizer_first_stage [$inst getName]]} continue
  set next [next_flop [[$inst findITerm QN] getNet]]
  if {$next eq ""} {
    error "scan stitch: synchronizer stage [$inst getName] has no second stage"
  }
  dict set second_stage $inst $next
}

# CHAINS
# Each clock's flops are cut into chains of equal length by height, and each chain runs in a serpentine
# of 2 um bands. Every stage inverts (QN into SI), which the chain list records.
set record [open $results/scan_chains.txt w]
set stitched_count 0
dict for {clock bits} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no flops on clock $clock"
  }
  set units {}
  set followers [dict values $second_stage]
  foreach inst [dict get $flops $clock] {
    if {$inst in $followers} continue
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit]
  }
  set units [lsort -real -index 1 $units]
  set total [llength [concat {*}[lmap unit $units { lindex $unit 2 }]]]
  set count [llength $bits]
  set start 0
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {round(($chain + 1) * $total / double($count))}]
    set members {}
    while {$start < [llength $units] && ($taken < $target || $chain == $count - 1)} {
      lappend members [lindex $units $start]
      incr taken [llength [lindex $units $start 2]]
      incr start
    }
    set ordered [lsort -command {apply {{a b} {
      set band_a [expr {int([lindex $a 1] / 2.0)}]
      set band_b [expr {int([lindex $b 1] / 2.0)}]
      if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
      set direction [expr {$band_a % 2 ? -1 : 1}]
      return [expr {$direction * ([lindex $a 0] < [lindex $b 0] ? -1 : [lindex $a 0] > [lindex $b 0])}]
    }}} $members]
    set bit [lindex $bits $chain]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    set stages 0
    puts $record "chain $bit clock $clock"
    foreach unit $ordered {
      foreach inst [lindex $unit 2] {
        # Spare flops are kept untouched and have no load on QN; they take part in the chain all the same.
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
        $inst setDoNotTouch $keep
        incr stages
        incr stitched_count
        puts $record "  $stages [$inst getName]"
      }
    }

    # The RTL ties the scan output low; its tie cell goes once the chain drives the port.
    set tied [$scan_out getNet]
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    puts $record "chain $bit length $stages inverting_stages $stages"
    puts "scan stitch: chain $bit on $clock, $stages flops"
  }
}
close $record
if {$stitched_count != $scan_flop_count} {
  error "scan stitch: $stitched_count of $scan_flop_count scan flops are on chains"
}

finish_stage scan_stitch 7_scan_stitch
