# CORE SIZE FROM THE PARTITIONS
set bank_master [[ord::get_db] findMaster wqe_bank]
set fetch_master [[ord::get_db] findMaster wqe_fetch]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set fetch_width [expr {[$fetch_master getWidth] / 1000.0}]
set core_width [expr {$west_strip + 2 * $bank_width + $fetch_width + 2 * $channel + $east_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_rows [expr {int(ceil(($south_strip + 2 * $bank_height + $channel + $north_strip) / $row_height))}]
