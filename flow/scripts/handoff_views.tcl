set corner $::env(VIEW_CORNER)
set corners [list $corner]
set out $::env(HANDOFF)
set name $::env(NAME)
source flow/scripts/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1

if {![info exists ::env(TIMING_VIEWS)] || $::env(TIMING_VIEWS) != 1} {
  error "handoff: TIMING_VIEWS is not set, so the ports would have a driving cell"
}

# PARASITICS
# The view reads the final SPEF of the open extractor, which is how sign-off and flat timing see the
# top, rather than extracting again here: the router's extraction reads 5.8% more capacitance on the
# top's nets, and a view built on it would hand the chip top slower arcs than the block was signed off
# with. A SPEF that leaves a loaded net out or names a pin that the database lacks stops the view.
with_output_to_variable messages { read_spef $::env(SPEF) }
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
if {$warnings} {
  puts $messages
  error "handoff: $warnings warnings while reading $::env(SPEF)"
}
# A driver whose net has no load is left out, since unused ports, partition outputs and spare cells drive
# nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $pin_name]} continue
  set driver [get_pins -quiet $pin_name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $pin_name]
  }
  if {![llength $driver]} {
    error "handoff: unread annotation line '$line'"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {{} NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    puts "handoff: no parasitics on the net of $pin_name"
    incr unannotated
  }
}
if {$unannotated} {
  error "handoff: $unannotated loaded nets without parasitics in $::env(SPEF)"
}

# The constraints follow the parasitics, since the port delays take the mean clock arrival at the
# registers as it stands when they are read.
read_constraints $::env(SDC)

# TIMING VIEW
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

# CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the registers, which the chip top needs beside
# the view: the arcs of the view count from the clock pin.
set stream [open $out/${name}_$corner.clocks w]
foreach clock {clk hclk} {
  puts $stream [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $stream

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
