source flow/scripts/load.tcl
read_db $results/3_pins.odb
read_constraints $::env(SDC)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $grid_script
pdngen

finish_stage pdn 4_pdn
