source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl

# LAYOUT
# This extractor cannot read the router's database, so the final DEF is read over the same LEFs.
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
read_def $::env(DEF)

# VIA RESISTANCE
# The kit gives its cut resistances in the platform's RC settings, in kilohms, and the rules file has none.
set stream [open $::env(PLATFORM)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $stream

# HAND-OFF PARASITICS
# The kit has one RC set, so one file serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(SPEF)
