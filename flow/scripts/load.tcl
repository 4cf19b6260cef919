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
# A stage that sets corners reads each corner's libraries (LIBERTY_SS, LIBERTY_FF, LIBERTY_TT), else the slow ones.
# A level whose partitions have a view for each corner gives them in partition_corner_liberty.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    set views $partition_liberty
    if {[info exists partition_corner_liberty]} {
      set views [dict get $partition_corner_liberty $corner]
    }
    foreach liberty [concat $::env(LIBERTY_[string toupper $corner]) $views] {
      read_liberty -corner $corner $liberty
    }
  }
} else {
  foreach liberty [concat $::env(LIBERTY) $partition_liberty] {
    read_liberty $liberty
  }
}
set_dont_use $::env(DONT_USE)
