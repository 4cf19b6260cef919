# REGIONS
# West of the center column, east of it, and the center column above and below the middle of the fetch.
set fetch_box [[$block findInst [get_full_name [get_cells -filter "ref_name == wqe_fetch"]]] getBBox]
set center_west [expr {([$fetch_box xMin] - $channel * $dbu / 2) / double($dbu)}]
set center_east [expr {([$fetch_box xMax] + $channel * $dbu / 2) / double($dbu)}]
set center_middle [expr {([$fetch_box yMin] + [$fetch_box yMax]) / 2.0 / $dbu}]

proc scan_region {x y} {
  if {$x < $::center_west} {
    return west
  }
  if {$x > $::center_east} {
    return east
  }
  expr {$y > $::center_middle ? "above" : "below"}
}

# PARTITION CHAINS
# Each partition chain must run from its bit of scan_in to the same bit of scan_out, through buffers and
# inverters alone.
proc loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

dict for {name first_bit} $partition_scan_bits {
  set inst [$block findInst $name]
  set width [llength [lsearch -all [lmap iterm [$inst getITerms] { [$iterm getMTerm] getName }] {scan_in*}]]
  for {set bit 0} {$bit < $width} {incr bit} {
    set top_bit [expr {$first_bit + $bit}]
    set expected "$name/scan_in\[$bit\]"
    if {[loads [[$block findBTerm "scan_in\[$top_bit\]"] getNet]] ne [list $expected]} {
      error "scan stitch: scan_in\[$top_bit\] does not drive $expected alone"
    }
    if {[loads [[$inst findITerm "scan_out\[$bit\]"] getNet]] ne [list "scan_out\[$top_bit\]"]} {
      error "scan stitch: $name/scan_out\[$bit\] does not drive scan_out\[$top_bit\] alone"
    }
  }
  puts "scan stitch: $name chains on scan bits $first_bit to [expr {$first_bit + $width - 1}]"
}
