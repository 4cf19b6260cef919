# PATHS OF THE HOST READ PAUSE
# The paths that the pause changes or adds, timed flat as flat timing times them: the top's and each
# partition copy's final netlist and parasitics, one corner, the revision's functional constraints. Each
# group's worst setup slack at SS or hold slack at FF is written to OUT as
#   REVISION CORNER GROUP SLACK_PS ENDPOINT
# A group that the revision lacks, such as the pause register's on a base revision, is written as '-'.
set top wqe_cache
set revision $::env(REVISION)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
foreach file $::env(LIBERTY_[string toupper $corner]) {
  read_liberty $file
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
if {![link_design -hier $top]} {
  error "pause_paths: cannot link $top"
}
foreach item $::env(SPEF) {
  set path [expr {[string first = $item] < 0 ? {} : [list -path [lindex [split $item =] 0]]}]
  read_spef {*}$path [lindex [split $item =] end]
}
source flow/scripts/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set side [expr {$corner eq "ff" ? "min" : "max"}]

proc pins {names} {
  set found {}
  foreach name $names {
    lappend found {*}[get_pins -quiet $name]
  }
  return $found
}

set pause [pins {u_regs.pause_rd$_DFFE_PP_/CLK}]
set port_next [pins {u_west.rdreq_valid$_DFFE_PP_/D u_west.rdreq_held$_DFFE_PP_/D u_west.fetch_rdreq_ready$_DFFE_PP_/D}]
set read_data [pins {u_regs.done_rdata[0]$_DFFE_PP_/D u_regs.done_rdata[1]$_DFFE_PP_/D}]
if {[llength $port_next] < 2 || [llength $read_data] != 2} {
  error "pause_paths: the host read port or read data registers are missing"
}
set groups [list \
  write_to_pause [list -to [pins {u_regs.pause_rd$_DFFE_PP_/D}]] \
  pause_to_port [expr {[llength $pause] ? [list -from $pause -to $port_next] : {}}] \
  pause_to_read_data [expr {[llength $pause] ? [list -from $pause -to $read_data] : {}}] \
  port_next_state [list -to $port_next] \
  read_data_bits_0_1 [list -to $read_data] \
  rdreq_ready_in [list -from [get_ports rdreq_ready]]]

set stream [open $::env(OUT) a]
foreach {group arguments} $groups {
  if {![llength $arguments] || ![llength [lindex $arguments 1]]} {
    puts $stream "$revision $corner $group - -"
    continue
  }
  set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "pause_paths: no $side path for $group"
  }
  set path [lindex $paths 0]
  puts $stream [format "%s %s %s %.1f %s" $revision $corner $group [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $stream
