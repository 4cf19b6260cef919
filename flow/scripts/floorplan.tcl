source flow/scripts/load.tcl

read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# One side is the level's; the other makes cells, taps and macros fill the target share of the core, with
# every flop counted at its scan twin's size, unless the level fixes both.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $name -> base suffix
  if {[dict exists $scan_twins $base]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $base]$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The level's growth allowance covers what implementation adds to the synthesized cells: the clock tree,
# timing and hold repair, and the port buffers.
if {[info exists cell_growth]} {
  set cell_area [expr {$cell_area * (1 + $cell_growth)}]
}

if {[file exists flow/$level/outline.tcl]} {
  source flow/$level/outline.tcl
}
set tap_share 0.006
if {![info exists core_rows] || ![info exists core_width]} {
  set needed_area [expr {($cell_area + $macro_area) / ($utilization_target - $tap_share)}]
}
if {![info exists core_rows]} {
  set core_rows [expr {int(ceil($needed_area / $core_width / $row_height))}]
}
set core_height [expr {$core_rows * $row_height}]
if {![info exists core_width]} {
  set core_width [expr {$needed_area / $core_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# Macros snap so that their pins sit on the M4 tracks; a macro pushed past the core edge by the snap
# steps back by one track.
proc place_inside_core {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set name [get_full_name $inst]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set placed [[ord::get_db_block] findInst $name]
  if {[[$placed getBBox] yMax] > [$core yMax]} {
    $placed setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y - 0.048}]] -orientation $orientation
  }
}

source flow/$level/floorplan.tcl

# MACROS
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS AND KEEP-OUTS
# Rows inside the halo are cut, which keeps cells off the macro edges and their pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

finish_stage floorplan 2_floorplan
