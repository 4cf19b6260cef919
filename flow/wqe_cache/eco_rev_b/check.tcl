source flow/scripts/load.tcl
source flow/wqe_cache/eco_rev_b/settings.tcl
source flow/wqe_cache/eco_rev_b/eco.tcl
read_db $results/$::env(INPUT)
set record [eco_read_record $results/reports/rev_a.record]

# FINAL COUNT
# The pins other than the moved ones keep revision A's shapes in the final database too.
set failures [eco_report eco_final $record]
set moved [lmap port [get_ports $moved_pins] { get_full_name $port }]
set shapes [eco_pin_shapes]
dict for {name before} [dict get $record pins] {
  if {$name ni $moved && [dict get $shapes $name] ne $before} {
    lappend failures "pin $name moved"
  }
}
if {[llength $failures]} {
  file delete $results/reports/eco_final.eco
  error "eco_check: [join $failures {; }]"
}
