# REGIONS
# Flops of the lower part chain to the four scan port pairs on the south edge, those of the upper part to
# the three pairs on the north edge. The parts meet where four sevenths of the flops lie below, so that the
# chains come out alike, and each part is cut into columns, so that every chain starts and ends at its edge.
set flop_heights {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend flop_heights [lindex [$inst getLocation] 1]
  }
}
set flop_heights [lsort -integer $flop_heights]
set parts_meet [expr {[lindex $flop_heights [expr {[llength $flop_heights] * 4 / 7}]] / double($dbu)}]
set scan_cut_axis x

proc scan_region {x y} {
  expr {$y < $::parts_meet ? "south" : "north"}
}
