set corners [list ss]
source flow/scripts/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1

# The written constraints keep the port drivers, which the timing views leave out.
if {[info exists ::env(TIMING_VIEWS)]} {
  error "handoff: TIMING_VIEWS is set, so the ports would lose their driving cell"
}

read_spef $::env(SPEF)

# The port delays are read after the parasitics, since they take the mean clock arrival at the registers.
read_constraints $::env(SDC)

# RESOLVED CONSTRAINTS
# The reference pin of each port delay is the register whose SS clock arrival is nearest the mean, so the
# written budgets hold at SS. The note goes on top of what write_sdc writes.
if {[info exists ::env(WRITE_SDC)]} {
  set body $::env(WRITE_SDC).body
  write_sdc -no_timestamp -digits 4 $body
  set stream [open $body]
  set text [read $stream]
  close $stream
  file delete $body
  set stream [open $::env(WRITE_SDC) w]
  puts $stream "# [file tail $::env(SDC)] as read at SS on the final database and parasitics. The port delays"
  puts $stream "# count from the clock pin of the register whose SS clock arrival is nearest the mean at the registers."
  puts -nonewline $stream $text
  close $stream
}

# WORST ENDPOINTS
# The 20 worst endpoints of each path group for setup and for hold, a line each: check, group, endpoint,
# slack in ps.
proc worst_endpoints {} {
  set found {}
  foreach {check side} {setup max hold min} {
    with_output_to_variable text {
      report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
    }
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^\S+/\S+ group (.+)$} $line -> name]} {
        set group [string map {" " _} $name]
      } elseif {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) } $line -> endpoint slack]} {
        dict set found "$check $group $endpoint" $slack
      }
    }
  }
  return $found
}

set endpoints [worst_endpoints]
if {![dict size $endpoints]} {
  error "handoff: no endpoint read from the timing report"
}
if {[info exists ::env(SLACK_REPORT)]} {
  set stream [open $::env(SLACK_REPORT) w]
  dict for {key slack} $endpoints {
    puts $stream "$key $slack"
  }
  close $stream
}

# COMPARISON
# Every endpoint of the reference must be found again, with its slack within 0.1 ps.
if {[info exists ::env(SLACK_REFERENCE)]} {
  set reference {}
  set stream [open $::env(SLACK_REFERENCE)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+ \S+ \S+) (\S+)$} $line -> key slack]} {
      dict set reference $key $slack
    }
  }
  close $stream
  set differences 0
  set worst 0.0
  dict for {key slack} $reference {
    if {![dict exists $endpoints $key]} {
      puts "handoff: $key: $slack ps in the reference, not among the worst endpoints here"
      incr differences
      continue
    }
    set difference [expr {abs([dict get $endpoints $key] - $slack)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > 0.1} {
      puts "handoff: $key: $slack ps in the reference, [dict get $endpoints $key] ps here"
      incr differences
    }
  }
  dict for {key slack} $endpoints {
    if {![dict exists $reference $key]} {
      puts "handoff: $key: $slack ps here, not among the worst endpoints of the reference"
      incr differences
    }
  }
  if {$differences} {
    error "handoff: $differences endpoints differ from $::env(SLACK_REFERENCE)"
  }
  puts [format "handoff: %d endpoints agree with %s, largest difference %.3f ps" \
    [dict size $reference] $::env(SLACK_REFERENCE) $worst]
}
