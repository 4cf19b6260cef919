set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

source flow/settings.tcl
source flow/scripts/checks.tcl
source flow/$level/settings.tcl

# LIBRARIES
read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $macro_lef_dir/$master.lef
}
foreach lef $partition_lefs {
  read_lef $lef
}
foreach liberty [concat $::env(LIBERTY) $partition_liberty] {
  read_liberty $liberty
}
set_dont_use $::env(DONT_USE)
