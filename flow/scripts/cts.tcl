set corners {ss ff}
source flow/scripts/load.tcl
read_db $results/9_place_detail.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers.
# Their clock pins leave the clock net for the build and are tapped from the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins $pin [[$pin getNet] getName]
  $pin disconnect
}

# TREE
# A level with hardened partitions builds its own tree (flow/LEVEL/cts.tcl).
estimate_parasitics -placement
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones
}

# PORT BUDGETS
# The constraints are read again with the tree built, so the port delays count from its mean arrival and
# the SRAM taps below are judged on those budgets.
set ::clock_tree_built 1
read_constraints $::env(SDC)

# SRAM TAPS
# Each SRAM gets a buffer of its own beside its clock pin, so it loads no register leaf. The buffer is fed
# from the register leaf nearest to the pin or from a net on the chain of tree buffers above it. The fakeram
# inputs ask for 50 ps of hold, so an SRAM clocked with its registers needs hold buffers on most of them,
# and one clocked ahead gives that time up from the setup of its inputs. Each net on the chain is tried, and
# the feed is the one whose worse margin is largest: the setup slack of the SRAM inputs over
# sram_setup_reserve, or their hold slack over sram_hold_reserve. One lead for every SRAM put 800 hold
# buffers on the write data of the bank's data SRAMs, which have 600 ps of setup to spare, and left the
# tag SRAMs, whose address comes from a port late in the cycle, little setup. The climb stops at the first
# net that clocks the SRAM more than sram_lead_limit ahead of the register mean, since every SRAM clock pin
# counts in the skew of clk, and the hold repair behind the tree pays for the margin given up.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver ne "" && $registers && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves $driver
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Returns the net above a leaf where its chain of tree buffers begins, so a leaf behind a clock gate is
# never taken for an SRAM on the free clock.
proc tree_source {driver} {
  set net [[$driver findITerm A] getNet]
  while {[set upper [net_driver $net]] ne "" && [string match BUF* [[$upper getMaster] getName]]} {
    set net [[$upper findITerm A] getNet]
  }
  return [$net getName]
}

estimate_parasitics -placement
set arrivals {}
foreach cell [get_cells -filter "ref_name =~ $scan_flop_pattern"] {
  lappend arrivals [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach {pin source} $sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach driver $leaves {
    if {[tree_source $driver] ne $source} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf on $source for [[$pin getInst] getName]"
  }
  set sram [[$pin getInst] getName]
  set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $sram _]"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set tap [odb::dbNet_create $block "${name}_clk"]
  $tap setSigType CLOCK
  [$buffer findITerm Y] connect $tap
  $pin connect $tap
  set clock_input [get_pins -of_objects [get_cells $sram] -filter "lib_pin_name == $sram_clock_pin"]
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && lib_pin_name != $sram_clock_pin"]

  # Candidates from the leaf up, so from the latest clock to the earliest.
  set candidates [list [[$nearest findITerm Y] getNet]]
  set net [[$nearest findITerm A] getNet]
  while {1} {
    lappend candidates $net
    set upper [net_driver $net]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
    set net [[$upper findITerm A] getNet]
  }
  set feed ""
  foreach net $candidates {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set lead [expr {$register_arrival - [get_property $clock_input arrival_max_rise]}]
    if {$feed ne "" && $lead > $sram_lead_limit} {
      [$buffer findITerm A] disconnect
      puts [format "cts: %s on %s leads by %.1f ps, over the limit" $sram [$net getName] $lead]
      break
    }
    set setup [tcl::mathfunc::min {*}[lmap input $inputs { get_property $input slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap input $inputs { get_property $input slack_min }]]
    [$buffer findITerm A] disconnect
    puts [format "cts: %s on %s leads by %.1f ps, input setup %.1f ps, hold %.1f ps" $sram [$net getName] $lead $setup $hold]
    set margin [expr {min($setup - $sram_setup_reserve, $hold - $sram_hold_reserve)}]
    if {$feed eq "" || $margin > $best_margin} {
      set feed $net
      set best_margin $margin
    }
  }
  [$buffer findITerm A] connect $feed
  puts [format "cts: %s from %s, beside %s %.1f um away" $sram [$feed getName] [$nearest getName] [micron $nearest_distance]]
}
detailed_placement

# CLOCK GATES
# Every gate keeps its test enable, which reaches scan_en through the buffers and inverter pairs of repair.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set net [[[$block findInst [get_full_name $gate]] findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && "scan_en" ni [lmap bterm [$net getBTerms] { $bterm getName }]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName] -> kind]} {
        set driver [$iterm getInst]
        incr inversions [expr {$kind eq "INV"}]
      }
    }
    set net [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
  if {$net eq "NULL" || $inversions % 2} {
    error "cts: clock gate [get_full_name $gate] lost its test enable"
  }
}

# REPAIR
estimate_parasitics -placement
report_clock_skew -digits 1 > $results/reports/cts.skew_before_repair
repair_limits -slew_margin $slew_margin
repair_timing -setup
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
set hold_options [list -hold_margin $hold_margin -max_buffer_percent 40]
if {[info exists hold_missed_only] && $hold_missed_only} {
  lappend hold_options -hold_missed_only
}
repair_timing -hold {*}$hold_options
detailed_placement
check_placement -verbose -report_file_name $results/reports/cts.placement
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1 > $results/reports/cts.skew
finish_stage cts 10_cts
