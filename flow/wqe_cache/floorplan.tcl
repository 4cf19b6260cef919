set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# PARTITIONS
# Bank 0 and 2 form the west column, 1 and 3 the east column, all with their control band facing the
# fetch partition. The lower banks are the upper ones mirrored in X, the east ones mirrored in Y.
# The bank stack and the fetch both stand at mid-height, on the row grid.
set west_column [expr {$core_x + $west_strip}]
set south_strip [expr {floor(($core_height - 2 * $bank_height - $channel) / 2 / $row_height) * $row_height}]
set lower_row [expr {$core_y + $south_strip}]
set fetch_row [expr {$core_y + floor(($core_height - $fetch_height) / 2 / $row_height) * $row_height}]

# Edges of a placed instance in microns: west south east north.
proc edges {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

# place_macro moves a partition onto the top's tracks, which widened the channels to 12.024 and
# 12.006 um. A partition that lies across a channel is placed from the measured edge of its neighbour and
# steps back by what it overshot until its west edge is at most limit_x and its south edge at most
# limit_y; an empty limit leaves that side as placed.
proc place_across {name x y orientation limit_x limit_y} {
  for {set step 0} {$step < 20} {incr step} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    lassign [edges $name] west south
    set over_x [expr {$limit_x eq "" ? 0.0 : $west - $limit_x}]
    set over_y [expr {$limit_y eq "" ? 0.0 : $south - $limit_y}]
    if {$over_x <= 0.0 && $over_y <= 0.0} {
      return
    }
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    if {$over_x > 0.0} {
      set x [expr {$x - max($over_x, 0.001)}]
    }
    if {$over_y > 0.0} {
      set y [expr {$y - max($over_y, 0.001)}]
    }
  }
  error "floorplan: $name does not come within the channel"
}

set banks [lsort -dictionary [lmap inst [get_cells -filter "ref_name == wqe_bank"] { get_full_name $inst }]]
lassign $banks upper_west upper_east lower_west lower_east
set fetch [get_full_name [get_cells -filter "ref_name == wqe_fetch"]]

place_macro -macro_name $lower_west -location [list $west_column $lower_row] -orientation MX
set upper_row [expr {[lindex [edges $lower_west] 3] + $channel}]
place_across $upper_west $west_column $upper_row R0 "" $upper_row
set center_column [expr {max([lindex [edges $lower_west] 2], [lindex [edges $upper_west] 2]) + $channel}]
place_across $fetch $center_column $fetch_row R0 $center_column ""
set east_column [expr {[lindex [edges $fetch] 2] + $channel}]
place_across $lower_east $east_column $lower_row R180 $east_column ""
set upper_row [expr {[lindex [edges $lower_east] 3] + $channel}]
place_across $upper_east $east_column $upper_row MY $east_column $upper_row

# ECO REGION
# Spare gates and clocked spare flops, inputs tied low, and their tie cell are kept inside the region by a
# placement region. A partial blockage keeps other cells sparse there during global placement, which
# removes it again, since the detailed placer reads it as a hard one over the taps.
lassign [eco_region] eco_x0 eco_y0 eco_x1 eco_y1
create_blockage -region [list $eco_x0 $eco_y0 $eco_x1 $eco_y1] -max_density $eco_density
set region [odb::dbRegion_create $block eco]
odb::dbBox_create $region {*}[lmap value [list $eco_x0 $eco_y0 $eco_x1 $eco_y1] { expr {round($value * $dbu)} }]

set low [odb::dbNet_create $block spare_tie_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_tie]
[$tie findITerm L] connect $low
$tie setDoNotTouch 1
$region addInst $tie

set clock [[$block findBTerm clk] getNet]
foreach {master count} $spare_cells {
  set master [[ord::get_db] findMaster $master]
  for {set i 0} {$i < $count} {incr i} {
    set spare [odb::dbInst_create $block $master spare_[string tolower [lindex [split [$master getName] _] 0]]_$i]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        [$spare findITerm CLK] connect $clock
      } else {
        [$spare findITerm [$mterm getName]] connect $low
      }
    }
    $spare setDoNotTouch 1
    $region addInst $spare
  }
}
