source flow/scripts/load.tcl
read_db $results/4_pdn.odb
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# FLOP SWAP
# Each plain flop is replaced by its scan twin of the same drive and threshold, under the same name. The
# twin takes D, CLK and QN, its SE goes to scan_en, and SI stays open until the chains are stitched after
# placement. The masters differ in pins, so the instance is created anew rather than swapped.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master_name -> base suffix]} continue
  if {![dict exists $scan_twins $base]} continue
  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst rename "$name.plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $keep
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops"

# CLOCK GATES
# Every clock gate keeps the test enable of its wrapper, so shift clocks reach all flops.
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set enable [[[$block findInst [get_full_name $inst]] findITerm SE] getNet]
  if {$enable ne $scan_enable} {
    error "scan swap: clock gate [get_full_name $inst] has no test enable from scan_en"
  }
}

global_connect
finish_stage scan_swap 5_scan_swap
