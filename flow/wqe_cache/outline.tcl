# CORE SIZE FROM THE PARTITIONS
set bank_master [[ord::get_db] findMaster wqe_bank]
set fetch_master [[ord::get_db] findMaster wqe_fetch]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set fetch_width [expr {[$fetch_master getWidth] / 1000.0}]
set fetch_height [expr {[$fetch_master getHeight] / 1000.0}]
set core_width [expr {$west_strip + 2 * $bank_width + $fetch_width + 2 * $channel + $east_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_height [expr {$aspect * ($core_width + 2 * $core_margin)}]
set core_rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]

# The bank stack and the fetch with a channel above and below must fit the height that the aspect gives.
set core_height [expr {$core_rows * $row_height}]
foreach {name height} [list "bank stack" [expr {2 * $bank_height + $channel}] fetch [expr {$fetch_height + 2 * $channel}]] {
  if {$height > $core_height} {
    error [format "floorplan: the %s needs %.1f um, over the core height of %.1f um" $name $height $core_height]
  }
}
