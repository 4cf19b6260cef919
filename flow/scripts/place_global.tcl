source flow/scripts/load.tcl
read_db $results/5_scan_swap.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# DENSITY SCREENS
# Partial blockages steer global placement alone; the detailed placer would read them as hard ones.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

finish_stage place_global 6_place_global
write_def $results/6_place_global.def
