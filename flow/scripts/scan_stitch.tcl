source flow/scripts/load.tcl
read_db $results/6_place_global.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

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

proc pin_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Cuts units {x y members} into the given number of clusters of about equal flop counts, each a compact
# box: the longer side of the units' bounding box is cut at the share of the first half.
proc bisect {units count} {
  if {$count <= 1} {
    return [list $units]
  }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  if {[info exists ::scan_cut_axis]} {
    set axis [expr {$::scan_cut_axis eq "x" ? 0 : 1}]
  }
  set sorted [lsort -real -index $axis $units]
  set low_count [expr {$count / 2}]
  set total [llength [concat {*}[lmap unit $sorted { lindex $unit 2 }]]]
  set target [expr {round($total * $low_count / double($count))}]
  set taken 0
  set cut 0
  while {$cut < [llength $sorted] && $taken < $target} {
    incr taken [llength [lindex $sorted $cut 2]]
    incr cut
  }
  concat [bisect [lrange $sorted 0 $cut-1] $low_count] [bisect [lrange $sorted $cut end] [expr {$count - $low_count}]]
}

# Orders a cluster so that the chain leaves the scan input pin and comes back to the scan output pin. Seen
# from the pins, the units are split by angle into an outbound and a return half; the outbound half runs in
# rings of growing radius, the return half in rings of falling radius, each ring as a serpentine by angle.
proc chain_order {units scan_in scan_out} {
  set ring_width 2.5
  set pi 3.141592653589793
  set center [list [expr {([lindex $scan_in 0] + [lindex $scan_out 0]) / 2}] [expr {([lindex $scan_in 1] + [lindex $scan_out 1]) / 2}]]
  lassign $center cx cy
  set sx 0.0
  set sy 0.0
  foreach unit $units {
    set sx [expr {$sx + [lindex $unit 0]}]
    set sy [expr {$sy + [lindex $unit 1]}]
  }
  set heading [expr {atan2($sy / [llength $units] - $cy, $sx / [llength $units] - $cx)}]
  set polar {}
  foreach unit $units {
    set dx [expr {[lindex $unit 0] - $cx}]
    set dy [expr {[lindex $unit 1] - $cy}]
    set angle [expr {atan2($dy, $dx) - $heading}]
    if {$angle > $pi} { set angle [expr {$angle - 2 * $pi}] }
    if {$angle <= -$pi} { set angle [expr {$angle + 2 * $pi}] }
    lappend polar [list $angle [expr {int(hypot($dx, $dy) / $ring_width)}] $unit]
  }
  set polar [lsort -real -index 0 $polar]
  set half [expr {[llength $polar] / 2}]
  set first [lrange $polar 0 $half-1]
  set second [lrange $polar $half end]

  # The half nearer the scan input pin goes out.
  set near_first 1e9
  foreach item $first { set near_first [expr {min($near_first, [distance [lindex $item 2] $scan_in])}] }
  set near_second 1e9
  foreach item $second { set near_second [expr {min($near_second, [distance [lindex $item 2] $scan_in])}] }
  if {$near_second < $near_first} {
    lassign [list $second $first] first second
    set outbound_rising 0
  } else {
    set outbound_rising 1
  }

  # Outbound: rings outward, the last ring ending at the split; return: rings inward, from the split.
  set order {}
  foreach {items outward rising_side} [list $first 1 $outbound_rising $second 0 $outbound_rising] {
    set rings [lsort -integer -unique [lmap item $items { lindex $item 1 }]]
    if {!$outward} {
      set rings [lreverse $rings]
    }
    set count [llength $rings]
    set index 0
    foreach ring $rings {
      set members [lsort -real -index 0 [lmap item $items { if {[lindex $item 1] == $ring} { set item } else continue }]]
      # Outbound rings alternate so that the last one runs toward the split, return rings so that the first
      # one runs away from it; with the outbound half at the lower angles, both mean rising angles.
      if {$outward} {
        set rising [expr {(($count - 1 - $index) % 2 == 0) == $rising_side}]
      } else {
        set rising [expr {($index % 2 == 0) == $rising_side}]
      }
      if {!$rising} {
        set members [lreverse $members]
      }
      foreach item $members {
        lappend order [lindex $item 2]
      }
      incr index
    }
  }
  return $order
}

# Shortens a chain order by reversing stretches of it (2-opt within a window), ends kept in place.
proc untangle {order} {
  set window 60
  set count [llength $order]
  set points [lmap unit $order { lrange $unit 0 1 }]
  for {set pass 0} {$pass < 6} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points $i+1]
      set ab [distance $a $b]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points $j+1]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d] - 0.01} {
          set order [concat [lrange $order 0 $i] [lreverse [lrange $order $i+1 $j]] [lrange $order $j+1 end]]
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points $i+1 $j]] [lrange $points $j+1 end]]
          set b [lindex $points $i+1]
          set ab [distance $a $b]
          incr gained
        }
      }
    }
    if {!$gained} break
  }
  return $order
}

# Depth-first search for the matching of clusters to port pairs with the least largest distance, then
# the least sum; costs holds one list of distances to every pair for each cluster.
proc match {costs cluster taken worst sum} {
  if {$worst > [lindex $::best_cost 0] || ($worst == [lindex $::best_cost 0] && $sum >= [lindex $::best_cost 1])} {
    return
  }
  if {$cluster == [llength $costs]} {
    set ::best_cost [list $worst $sum]
    set ::best_match $taken
    return
  }
  set row [lindex $costs $cluster]
  foreach index [lsort -real -indices $row] {
    if {$index in $taken} continue
    set cost [lindex $row $index]
    match $costs [expr {$cluster + 1}] [concat $taken $index] [expr {max($worst, $cost)}] [expr {$sum + $cost}]
  }
}

# Shares out chains to regions by the scan inputs that lie in each, or where a region with flops has
# none, by flop count, at least one each.
proc allot {counts bits} {
  set chains [llength $bits]
  set by_pins {}
  foreach bit $bits {
    dict incr by_pins [scan_region {*}[pin_location "scan_in\[$bit\]"]]
  }
  if {[lsort [dict keys $by_pins]] eq [lsort [dict keys $counts]]} {
    return $by_pins
  }
  set regions [dict keys $counts]
  if {[llength $regions] > $chains} {
    error "scan stitch: [llength $regions] regions for $chains chains"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set allotted {}
  set given 0
  foreach region $regions {
    set share [expr {max(1, int([dict get $counts $region] * $chains / double($total)))}]
    dict set allotted $region $share
    incr given $share
  }
  while {$given < $chains} {
    set best ""
    foreach region $regions {
      set load [expr {[dict get $counts $region] / double([dict get $allotted $region])}]
      if {$best eq "" || $load > $best_load} {
        set best $region
        set best_load $load
      }
    }
    dict incr allotted $best
    incr given
  }
  return $allotted
}

# LEVEL REGIONS
# A level may define scan_region {x y}, naming the region of a flop or pin, and scan_cut_axis, along which
# its regions are cut into chains (else along their longer side); by default the level is one region.
if {[file exists flow/$level/scan_stitch.tcl]} {
  source flow/$level/scan_stitch.tcl
}
if {[info procs scan_region] eq ""} {
  proc scan_region {x y} {
    return core
  }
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
# A first stage travels with its second stage, so that no chain ends on it and its output feeds nothing
# but the next flop.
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
# Each clock's chains are shared out to the regions by flop count, each region is cut into compact
# clusters, and each cluster takes the free scan port pair nearest to it. Every stage inverts (QN into SI),
# which the chain list records.
set record [open $results/scan_chains.txt w]
set stitched_count 0
dict for {clock bits} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no flops on clock $clock"
  }
  set followers [dict values $second_stage]
  set by_region {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $followers} continue
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend by_region [scan_region $x $y] [list $x $y $unit]
  }
  set counts [dict map {region units} $by_region { llength [concat {*}[lmap unit $units { lindex $unit 2 }]] }]
  set allotted [allot $counts $bits]

  set clusters {}
  dict for {region units} $by_region {
    foreach cluster [bisect $units [dict get $allotted $region]] {
      lappend clusters [list $region $cluster]
    }
  }

  # Port pairs go to clusters so that the farthest pair stands as near to its cluster's middle as it can,
  # then the sum of the distances is least (a search over all matchings, pruned by the best so far).
  set costs {}
  foreach item $clusters {
    set units [lindex $item 1]
    set mx [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 0 }]] / [llength $units]}]
    set my [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 1 }]] / [llength $units]}]
    lappend costs [lmap bit $bits { distance [list $mx $my] [pin_location "scan_in\[$bit\]"] }]
  }
  set ::best_match {}
  set ::best_cost [list 1e18 1e18]
  match $costs 0 {} 0.0 0.0
  set pairs {}
  foreach item $clusters index $::best_match {
    lappend pairs [lindex $bits $index] $item
  }

  foreach {bit item} [lsort -stride 2 -integer -index 0 $pairs] {
    lassign $item region units
    set scan_in_location [pin_location "scan_in\[$bit\]"]
    set scan_out_location [pin_location "scan_out\[$bit\]"]
    set ordered [untangle [chain_order $units $scan_in_location $scan_out_location]]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    set stages 0
    set wire [distance $scan_in_location [lrange [lindex $ordered 0] 0 1]]
    set first_distance $wire
    set last_location {}
    puts $record "chain $bit clock $clock region $region"
    foreach unit $ordered {
      if {[llength $last_location]} {
        set wire [expr {$wire + [distance $last_location [lrange $unit 0 1]]}]
      }
      set last_location [lrange $unit 0 1]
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
        puts $record [format "  %d %s %.1f %.1f" $stages [$inst getName] {*}$last_location]
      }
    }
    set last_distance [distance $last_location $scan_out_location]
    set wire [expr {$wire + $last_distance}]

    # The RTL ties the scan output low; its tie cell goes once the chain drives the port.
    set tied [$scan_out getNet]
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    set summary [format "chain %d clock %s region %s length %d inverting_stages %d wire_um %.0f first_um %.1f last_um %.1f" \
      $bit $clock $region $stages $stages $wire $first_distance $last_distance]
    puts $record $summary
    puts "scan stitch: $summary"
  }
}
close $record
if {$stitched_count != $scan_flop_count} {
  error "scan stitch: $stitched_count of $scan_flop_count scan flops are on chains"
}

finish_stage scan_stitch 7_scan_stitch
