# Bits of a bus from msb down to lsb, as port names.
proc bits {name msb lsb} {
  set ports {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend ports "$name\[$i\]"
  }
  return $ports
}

# Scan port names, each input beside its output.
proc scan_pairs {bits} {
  concat {*}[lmap bit $bits { list "scan_in\[$bit\]" "scan_out\[$bit\]" }]
}

# Port names that match the patterns, in the order of the patterns and by index within each.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# Edges of the central column and the midline band left free by the macros of a master, in microns:
# west_inner east_inner band_bottom band_top.
proc macro_column_edges {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set west_inner [$die xMin]
  set east_inner [$die xMax]
  set band_bottom [$die yMin]
  set band_top [$die yMax]
  foreach inst [get_cells -filter "ref_name == $master"] {
    set box [[$block findInst [get_full_name $inst]] getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < [$die xMax] / 2} {
      set west_inner [expr {max($west_inner, [$box xMax])}]
    } else {
      set east_inner [expr {min($east_inner, [$box xMin])}]
    }
    if {([$box yMin] + [$box yMax]) / 2 < [$die yMax] / 2} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
  lmap value [list $west_inner $east_inner $band_bottom $band_top] { expr {$value / double($dbu)} }
}
