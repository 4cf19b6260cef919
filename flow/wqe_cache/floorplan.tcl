set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# PARTITIONS
# Bank 0 and 2 form the west column, 1 and 3 the east column, all with their control band facing the
# fetch partition. The lower banks are the upper ones mirrored in X, the east ones mirrored in Y.
set west_column [expr {$core_x + $west_strip}]
set center_column [expr {$west_column + $bank_width + $channel}]
set east_column [expr {$center_column + $fetch_width + $channel}]
set lower_row [expr {$core_y + $south_strip}]
set upper_row [expr {$lower_row + $bank_height + $channel}]
set fetch_row [expr {$core_y + ($core_height - $bank_height) / 2}]

set banks [lsort -dictionary [lmap inst [get_cells -filter "ref_name == wqe_bank"] { get_full_name $inst }]]
set bank_places [list \
  [list $west_column $upper_row R0] \
  [list $east_column $upper_row MY] \
  [list $west_column $lower_row MX] \
  [list $east_column $lower_row R180]]
foreach name $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set fetch [get_full_name [get_cells -filter "ref_name == wqe_fetch"]]
place_macro -macro_name $fetch -location [list $center_column $fetch_row] -orientation R0

# ECO REGION
# Spare gates and clocked spare flops, inputs tied low, gather around their tie cell, which is fixed in
# the southern quarter of the west strip. A partial blockage there would keep the area sparse, but the
# detailed placer reads it as a hard one over the taps, so the spares alone hold the room.

set low [odb::dbNet_create $block spare_tie_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_tie]
[$tie findITerm L] connect $low
set tie_x [expr {round(($core_x + $west_strip / 2) / $site_width) * $site_width}]
set tie_y [expr {$core_y + round($core_height / 8 / $row_height) * $row_height}]
$tie setOrigin [expr {round($tie_x * $dbu)}] [expr {round($tie_y * $dbu)}]
$tie setPlacementStatus FIRM
$tie setDoNotTouch 1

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
  }
}
