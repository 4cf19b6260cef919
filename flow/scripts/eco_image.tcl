source flow/settings.tcl
source flow/wqe_cache/settings.tcl

read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $partition_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# LAYOUT
# The routed top of a pause revision is drawn wide without supplies and signal wires, and the marks are
# drawn afterwards at the final size, since the viewer's highlights are too small to see at this scale.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $die_width $die_height] -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  $::env(IMAGE)

# CHANGES
# The ECO's report against its base names each cell added, moved or resized.
set changes {}
set stream [open $::env(CHANGES)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(added|moved|resized) (\S+)$} $line match kind name]} {
    dict set changes $name $kind
  }
}
close $stream
if {![dict size $changes]} {
  error "eco_image: no changed cells in $::env(CHANGES)"
}

# OVERLAY
# Drawing commands in pixels of the final picture, which is FINAL_HEIGHT pixels tall: red for an added
# cell, yellow for a moved or resized one, and a larger cyan ring for an added register.
set scale [expr {$::env(FINAL_HEIGHT) / $die_height}]
proc px {x} {
  format %.1f [expr {$x * $::scale}]
}
proc py {y} {
  format %.1f [expr {($::die_height - $y) * $::scale}]
}
set overlay [open $::env(OVERLAY) w]
puts $overlay "font 'DejaVu-Sans-Bold'"
set counts {}
dict for {name kind} $changes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_image: no cell $name in $::env(DEF)"
  }
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $dbu}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2.0 / $dbu}]
  if {$kind eq "added" && [$inst findITerm CLK] ne "NULL"} {
    puts $overlay "stroke 'cyan' fill none stroke-width 2 circle [px $x],[py $y] [expr {[px $x] + 7}],[py $y]"
    dict incr counts register
  } elseif {$kind eq "added"} {
    puts $overlay "stroke none fill 'red' circle [px $x],[py $y] [expr {[px $x] + 2.2}],[py $y]"
    dict incr counts added
  } else {
    puts $overlay "stroke none fill 'yellow' circle [px $x],[py $y] [expr {[px $x] + 2.2}],[py $y]"
    dict incr counts changed
  }
}
close $overlay
puts "eco_image: marked $counts"
