# Words on the command line: name value pairs (top, out, sdc, rtl, liberty, dont_use, blackbox, threads)
array set option {blackbox {} threads 8}
array set option $argv

set_thread_count $option(threads)

# LIBRARIES
foreach liberty $option(liberty) {
  read_liberty $liberty
}
set_dont_use $option(dont_use)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and polarity and are never merged, so that every flop of the text reaches
# the scan swap and the register-by-register checks.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# SOURCES
set blackboxes {}
foreach module $option(blackbox) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $option(top) -library_dir rtl {*}$blackboxes {*}$option(rtl)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# SYNTHESIS
file mkdir $option(out)
synthesize -stages $option(out)/stages
report_results > $option(out)/synth_results.txt
report_cell_usage > $option(out)/synth_stat.txt
report_estimate > $option(out)/synth_estimate.txt
write_netlist $option(out)/1_synth.v
# Cell counts read the netlist back, which a level with black boxes cannot link; its usage report counts.
if {![llength $option(blackbox)]} {
  write_cell_counts -netlist $option(out)/1_synth.v -top $option(top) $option(out)/synth_cells.txt
}
