source flow/scripts/load.tcl
read_db $results/5_scan_swap.odb
read_constraints $::env(SDC)
source flow/scripts/parasitics.tcl

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# PIN REGISTERS
# A register that drives one of the level's pin_registers ports, straight or through buffers, moves to the
# row inside the port's pin. Between its logic and the pin every place costs the same wire, and the output
# budget leaves the register's own path to the pin little time; the logic before it has the whole cycle.
if {[info exists pin_registers]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach port [get_ports $pin_registers] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set register ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
        set register $driver
        break
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$register eq ""} {
      error "place_global: [$bterm getName] is not driven by a register"
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$register getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$register getMaster] getHeight])}]
    $register setLocation $x $y
    puts [format "place_global: %s beside %s" [$register getName] [$bterm getName]]
  }
}

# DENSITY SCREENS
# Partial blockages steer global placement alone; the detailed placer would read them as hard ones.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

finish_stage place_global 6_place_global
write_def $results/6_place_global.def
