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
# The placed top is drawn wide without supplies, and the labels are drawn afterwards at the final size,
# since the viewer takes no labels or highlights without its window.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $die_width $die_height] -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)

# OVERLAY
# Drawing commands in pixels of the final picture, which is FINAL_HEIGHT pixels tall.
set scale [expr {$::env(FINAL_HEIGHT) / $die_height}]

proc px {x} {
  format %.1f [expr {$x * $::scale}]
}

proc py {y} {
  format %.1f [expr {($::die_height - $y) * $::scale}]
}

proc micron {value} {
  expr {$value / double($::dbu)}
}

proc box {x0 y0 x1 y1 stroke {fill none}} {
  puts $::overlay "stroke '$stroke' fill '$fill' stroke-width 1.5 rectangle [px $x0],[py $y1] [px $x1],[py $y0]"
}

proc label {x y text {size 13} {angle 0}} {
  puts $::overlay "push graphic-context"
  puts $::overlay "translate [px $x],[py $y] rotate $angle"
  puts $::overlay "font-size $size fill 'white' stroke 'black' stroke-width 3 text-anchor middle text 0,4 '$text'"
  puts $::overlay "stroke none fill 'white' text 0,4 '$text'"
  puts $::overlay "pop graphic-context"
}

set overlay [open $::env(OVERLAY) w]
puts $overlay "font 'DejaVu-Sans-Bold'"

# Partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bounds [$inst getBBox]
    set edges [lmap value [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] { micron $value }]
    dict set partitions [$inst getName] $edges
    box {*}$edges yellow
    lassign $edges x0 y0 x1 y1
    label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName] 17
  }
}

# Port strips and channels
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set core_y0 [micron [$core yMin]]
set core_y1 [micron [$core yMax]]
lassign [dict get $partitions u_fetch] fetch_x0 fetch_y0 fetch_x1 fetch_y1
lassign [dict get $partitions u_bank0] bank0_x0 bank0_y0 bank0_x1 bank0_y1
lassign [dict get $partitions u_bank2] bank2_x0 bank2_y0 bank2_x1 bank2_y1
lassign [dict get $partitions u_bank1] bank1_x0 bank1_y0 bank1_x1 bank1_y1
set middle [expr {($core_y0 + $core_y1) / 2}]
label [expr {$core_x0 + $west_strip / 2}] [expr {$core_y0 + 0.62 * ($core_y1 - $core_y0)}] "west port strip" 12 -90
label [expr {$core_x1 - $east_strip / 2}] [expr {$core_y0 + 0.62 * ($core_y1 - $core_y0)}] "east port strip" 12 -90
label [expr {($bank0_x1 + $fetch_x0) / 2}] [expr {$middle + 0.30 * ($core_y1 - $core_y0)}] "channel" 12 -90
label [expr {($fetch_x1 + $bank1_x0) / 2}] [expr {$middle + 0.30 * ($core_y1 - $core_y0)}] "channel" 12 -90
label [expr {($bank2_x0 + $bank2_x1) / 2}] [expr {($bank2_y1 + $bank0_y0) / 2}] "channel" 11

# Top regions above and below the fetch partition
box $fetch_x0 [expr {$fetch_y1 + $channel}] $fetch_x1 $core_y1 cyan
box $fetch_x0 $core_y0 $fetch_x1 [expr {$fetch_y0 - $channel}] cyan
label [expr {($fetch_x0 + $fetch_x1) / 2}] [expr {($fetch_y1 + $core_y1) / 2 + 4}] "top: bus slave," 12
label [expr {($fetch_x0 + $fetch_x1) / 2}] [expr {($fetch_y1 + $core_y1) / 2 - 5}] "registers" 12
label [expr {($fetch_x0 + $fetch_x1) / 2}] [expr {($fetch_y0 + $core_y0) / 2 + 4}] "top: completion" 12
label [expr {($fetch_x0 + $fetch_x1) / 2}] [expr {($fetch_y0 + $core_y0) / 2 - 5}] "distribution, merge" 12

# ECO region and its spare cells
set region [$block findRegion eco]
foreach bounds [$region getBoundaries] {
  box [micron [$bounds xMin]] [micron [$bounds yMin]] [micron [$bounds xMax]] [micron [$bounds yMax]] orange
  set eco_x [micron [$bounds xMax]]
  set eco_y [expr {([micron [$bounds yMin]] + [micron [$bounds yMax]]) / 2}]
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set bounds [$inst getBBox]
    set x [expr {([micron [$bounds xMin]] + [micron [$bounds xMax]]) / 2}]
    set y [expr {([micron [$bounds yMin]] + [micron [$bounds yMax]]) / 2}]
    puts $overlay "stroke none fill 'magenta' circle [px $x],[py $y] [expr {[px $x] + 1.8}],[py $y]"
  }
}
label [expr {$eco_x + 13}] $eco_y "ECO region," 12 -90
label [expr {$eco_x + 21}] $eco_y "spare cells" 12 -90
close $overlay
