set model $::env(MODEL)
set corner $::env(CORNER)
set table $::env(TABLE)
set reports [file rootname $table]
set_thread_count $::env(THREADS)
file mkdir $reports

# FIGURES AND RESULT
set failures 0

proc figure {args} {
  puts "chip_top: $::model $::corner [join $args { }]"
}

proc failure {message} {
  incr ::failures
  puts "error: $message"
}

proc finish {} {
  figure result [expr {$::failures ? "FAIL" : "PASS"}]
  exit [expr {$::failures ? 1 : 0}]
}

proc stop {message} {
  failure $message
  finish
}

proc need {files} {
  foreach file $files {
    if {![file readable $file]} {
      stop "cannot read $file"
    }
  }
}

proc read_all {command files} {
  foreach file $files {
    if {[catch {$command $file} message]} {
      stop "cannot read $file: $message"
    }
  }
}

# INTERFACES
# Name, input ports and output ports of each interface, as port patterns of the block.
set interfaces {
  doorbell {db_valid db_queue* db_pi*} {db_ready}
  host_read {rdreq_ready} {rdreq_valid rdreq_addr* rdreq_tag*}
  completion {cpl_valid cpl_tag* cpl_beat* cpl_data*} {cpl_credit}
  consume {cons_valid cons_queue*} {cons_ready}
  descriptor {} {desc_*}
  ahb {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}
    {ahb_readyout ahb_rdata* ahb_resp}
  scan {scan_in*} {scan_out*}
  reset {rst_n hresetn} {}
}

# DESIGN
# The chip top holds the block as one cell of its hand-off Liberty, with the neighbors' clocks at the
# block's mean register arrival. The flat block is read as make flat-timing reads it, with its own
# constraints, so that both give the same interfaces from the same budgets.
set liberty_files $::env(LIBERTY_[string toupper $corner])
if {$model eq "liberty"} {
  set block_liberty $::env(BLOCK_LIBERTY)
  need [concat $liberty_files $block_liberty $::env(CLOCKS) $::env(NETLIST) $::env(SDC)]
  read_all read_liberty [concat $liberty_files $block_liberty]
  read_all read_verilog $::env(NETLIST)
  if {[catch {link_design $::env(TOP)} linked] || !$linked} {
    stop "cannot link $::env(TOP): $linked"
  }
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq "NULL"} {
      stop "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
    }
  }
  set stream [open $::env(CLOCKS)]
  set ::block_clock_arrival [string map {\n " "} [string trim [read $stream]]]
  close $stream
  foreach clock {clk hclk} {
    if {![dict exists $::block_clock_arrival $clock] || ![string is double -strict [dict get $::block_clock_arrival $clock]]} {
      stop "no mean arrival of $clock in $::env(CLOCKS)"
    }
    figure mean_arrival_ps.$clock [dict get $::block_clock_arrival $clock]
  }
} else {
  set parasitics {}
  foreach item $::env(SPEF) {
    if {[string first = $item] < 0} {
      set item $::env(TOP)=$item
    }
    lappend parasitics {*}[split $item =]
  }
  need [concat $liberty_files $::env(NETLISTS) [dict values $parasitics] $::env(SDC)]
  read_all read_liberty $liberty_files
  read_all read_verilog $::env(NETLISTS)
  if {[catch {link_design -hier $::env(TOP)} linked] || !$linked} {
    stop "cannot link $::env(TOP): $linked"
  }
  dict for {level file} $parasitics {
    set path [expr {$level eq $::env(TOP) ? {} : [list -path $level]}]
    if {[catch {with_output_to_variable messages { read_spef {*}$path $file }} message]} {
      stop "cannot read $file for $level: $message"
    }
    if {[regexp -all -line {^\[(WARNING|ERROR) } $messages]} {
      stop "$file does not fit $level"
    }
  }
}

# CONSTRAINTS
# The constraints count the port delays from the register nearest the mean clock arrival of each clock
# (at_mean_arrival). A revision made by an ECO is also counted from its base revision's registers: with
# REFERENCES set, a file of 'CLOCK PIN' lines, at_mean_arrival names those registers once the constraints
# have sourced it, so that a change of margin is the change of the paths and clocks and not of the
# register that the constraints take. The registers taken, and how far each lies from the mean arrival of
# its clock in this layout, are written to REPORTS/references and as figures.
source flow/scripts/checks.tcl
set ::clock_tree_built 1
set references {}
set reference_calls {}
set reference_body {
  if {![dict exists $::references $clock]} {
    stop "no register of $clock in $::env(REFERENCES)"
  }
  dict incr ::reference_calls $clock
  list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]
}
proc name_references {command code result op} {
  if {[info commands ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne $::reference_body} {
    proc ::at_mean_arrival {clock} $::reference_body
  }
}
if {[info exists ::env(REFERENCES)] && $::env(REFERENCES) ne ""} {
  need $::env(REFERENCES)
  set stream [open $::env(REFERENCES)]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 2} {
      stop "unread line '$line' of $::env(REFERENCES)"
    }
    if {![llength [get_pins -quiet [lindex $line 1]]]} {
      stop "no register pin [lindex $line 1] of $::env(REFERENCES) in the layout"
    }
    dict set references {*}$line
  }
  close $stream
  trace add execution source leave name_references
}
set read_failed [catch {read_constraints $::env(SDC)} message]
if {[dict size $references]} {
  trace remove execution source leave name_references
}
if {$read_failed} {
  stop $message
}
foreach clock [dict keys $references] {
  if {![dict exists $reference_calls $clock]} {
    stop "$::env(SDC) takes no reference register of $clock"
  }
}
if {[llength $::unmatched_constraints]} {
  failure "constraints that match nothing: [join $::unmatched_constraints {; }]"
}
set_propagated_clock [get_clocks {clk hclk}]

# Arrival of the active clock edge at a register's clock pin, midway between early and late, in ps.
proc register_arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stop "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

if {$model ne "liberty"} {
  set stream [open $reports/references w]
  foreach clock {clk hclk} {
    if {[dict exists $references $clock]} {
      set pin [get_pins -quiet [dict get $references $clock]]
      if {![llength $pin]} {
        stop "no pin [dict get $references $clock]"
      }
    } else {
      set options [at_mean_arrival $clock]
      set at [lsearch -exact $options -reference_pin]
      if {$at < 0} {
        stop "at_mean_arrival $clock names no register"
      }
      set pin [lindex $options $at+1]
    }
    set name [get_full_name $pin]
    set offset [expr {[register_arrival $clock $pin] - [mean_clock_arrival $clock]}]
    puts $stream "$clock {$name}"
    figure reference.$clock $name
    figure reference_offset_ps.$clock [format %.2f $offset]
  }
  close $stream
}

# BUDGETS
# Every data port needs a budget. A port without an input or output delay passes only where a bound such
# as the reset pins' maximum delay times its paths, and so does an endpoint inside the block.
with_output_to_variable gaps { check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints }
set unbudgeted {}
foreach line [split $gaps \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^(Warning: |\[(INFO|WARNING) )} $name]} continue
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      stop "unread line '$line' of check_setup"
    }
    if {abs([get_property $pin slack_max]) > 1e20} {
      lappend unbudgeted $name
    }
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  # An input that nothing reads ends no path.
  set net [get_nets -quiet -of_objects $port]
  if {$direction eq "-from" && ($net in {{} NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} continue
  set paths [find_timing_paths $direction $port -path_delay max -group_path_count 1]
  if {![llength $paths] || abs([get_property [lindex $paths 0] slack]) > 1e20} {
    lappend unbudgeted $name
  }
}
figure ports_without_budget [llength $unbudgeted]
if {[llength $unbudgeted]} {
  failure "[llength $unbudgeted] ports or pins without a budget: [join [lrange [lsort -unique $unbudgeted] 0 9] {, }]"
}

# INTERFACE SLACK
# The worst setup and hold slack of the paths that start at an interface's inputs or end at its outputs.
proc worst {direction ports side} {
  set worst ""
  foreach path [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set rows {}
foreach {name inputs outputs} $interfaces {
  foreach {direction patterns} [list in $inputs out $outputs] {
    if {![llength $patterns]} continue
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      failure "$name $direction: no port matches $patterns"
      continue
    }
    set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach {check side} {setup max hold min} {
      set slack [worst $from_to $ports $side]
      if {$slack eq ""} {
        # Reset pins have no hold check by design.
        if {$check eq "hold" && $name eq "reset"} {
          lappend row -
          continue
        }
        failure "$name $direction: no $check path"
        lappend row -
        continue
      }
      lappend row [format %.1f $slack]
      report_checks $from_to $ports -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1 \
        > $reports/${name}_${direction}_$check.rpt
      if {$slack < 0} {
        failure [format "%s %s: %s slack %.1f ps" $name $direction $check $slack]
      }
    }
    figure {*}$row
    lappend rows $row
  }
}

set stream [open $table w]
puts $stream "interface direction setup_ps hold_ps"
foreach row $rows {
  puts $stream [join $row " "]
}
close $stream
finish
