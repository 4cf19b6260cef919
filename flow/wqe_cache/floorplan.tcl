set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# PARTITIONS
# Bank 0 and 2 form the west column, 1 and 3 the east column, all with their control band facing the
# fetch partition. The lower banks are the upper ones mirrored in X, the east ones mirrored in Y.
# The bank stack and the fetch both stand at mid-height, on the row grid.
set west_column [expr {$core_x + $west_strip}]
set center_column [expr {$west_column + $bank_width + $channel}]
set east_column [expr {$center_column + $fetch_width + $channel}]
set south_strip [expr {floor(($core_height - 2 * $bank_height - $channel) / 2 / $row_height) * $row_height}]
set lower_row [expr {$core_y + $south_strip}]
set upper_row [expr {$lower_row + $bank_height + $channel}]
set fetch_row [expr {$core_y + floor(($core_height - $fetch_height) / 2 / $row_height) * $row_height}]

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
