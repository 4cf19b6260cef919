source flow/settings.tcl
set settings flow/$::env(LEVEL)/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
}
source $settings

read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $macro_lef_dir/$master.lef
}
foreach lef $partition_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc micron {value} {
  expr {$value / double($::dbu)}
}

# UTILIZATION
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set utilization [expr {$used / ([micron [$core dx]] * [micron [$core dy]])}]
if {abs($utilization - $utilization_target) > $utilization_band} {
  lappend failures [format "utilization %.1f%% is outside %.0f%% +- %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]
}

# ECO REGION
# Where the level keeps an ECO region, its cells may fill at most twice the share that global placement
# aims at there.
if {[info procs eco_region] ne ""} {
  lassign [lmap value [eco_region] { expr {round($value * $dbu)} }] eco_x0 eco_y0 eco_x1 eco_y1
  set eco_used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $eco_x1) - max([$box xMin], $eco_x0)}]
    set dy [expr {min([$box yMax], $eco_y1) - max([$box yMin], $eco_y0)}]
    if {$dx > 0 && $dy > 0} {
      set eco_used [expr {$eco_used + [micron $dx] * [micron $dy]}]
    }
  }
  set eco_fill [expr {100.0 * $eco_used / ([micron [expr {$eco_x1 - $eco_x0}]] * [micron [expr {$eco_y1 - $eco_y0}]])}]
  if {$eco_fill > 2 * $eco_density} {
    lappend failures [format "ECO region is %.1f%% full, over %d%%" $eco_fill [expr {2 * $eco_density}]]
  }
}

# MACROS AND KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro [$inst getName] is turned to [$inst getOrient]"
  }
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders == 1} {
        lappend failures "cell [$inst getName] lies in the keep-out of macro $name"
      }
    }
  }
}
if {$intruders > 1} {
  lappend failures "$intruders cells lie in macro keep-outs"
}

# PIN SIDES AND LAYERS
set die [$block getDieArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side {}
  if {[$box xMin] <= [$die xMin]} { lappend side left }
  if {[$box xMax] >= [$die xMax]} { lappend side right }
  if {[$box yMin] <= [$die yMin]} { lappend side bottom }
  if {[$box yMax] >= [$die yMax]} { lappend side top }
  foreach {pattern allowed} $pin_sides {
    if {[string match $pattern $name]} break
  }
  if {![llength $side] || [lindex $side 0] ni $allowed} {
    lappend failures "pin $name is on side '$side', not on $allowed"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "pin $name is on [[$shape getTechLayer] getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend failures "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
if {[lindex [split $signal_layers -] 1] ne $top_layer} {
  lappend failures "signal layers $signal_layers do not end at $top_layer"
}

# SCAN CHAINS
set on_chain {}
dict for {clock bits} $scan_chains {
  foreach bit $bits {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend failures "chain $bit on $clock has no scan ports"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    while {$scan_out ni [$net getBTerms]} {
      set next ""
      # Repair may buffer a long hop of the chain, beside the functional loads of the flop: the nets behind
      # buffers and inverters are searched for the next scan input or the scan output.
      set nets [list $net]
      set found_port 0
      for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
        set hop [lindex $nets $index]
        if {$scan_out in [$hop getBTerms]} {
          set found_port 1
          break
        }
        foreach iterm [$hop getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI"} {
            set next [$iterm getInst]
          } elseif {$pin eq "A" && [regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $nets} {
              lappend nets $output
            }
          }
        }
        if {$next ne ""} break
      }
      if {$found_port} {
        set net $hop
      }
      if {$scan_out in [$net getBTerms]} break
      if {$next eq "" || [dict exists $on_chain $next]} {
        lappend failures "chain $bit on $clock breaks after $length flops"
        break
      }
      dict set on_chain $next $bit
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$length > $scan_chain_limit} {
      lappend failures "chain $bit on $clock holds $length flops, over $scan_chain_limit"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $on_chain]} {
  lappend failures "[dict size $on_chain] of $scan_flops scan flops are on chains"
}

foreach failure $failures {
  puts "check_floorplan: $failure"
}
puts [format "check_floorplan: %s, utilization %.1f%%, %d macros, %d scan flops on %d chains, %d failures" \
  $::env(LEVEL) [expr {100 * $utilization}] [llength $keep_outs] [dict size $on_chain] \
  [llength [concat {*}[dict values $scan_chains]]] [llength $failures]]
exit [expr {[llength $failures] > 0}]
