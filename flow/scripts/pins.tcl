source flow/scripts/load.tcl
read_db $results/2_floorplan.odb
read_constraints $::env(SDC)
source flow/scripts/pin_order.tcl

source $::env(PIN_ORDER)

finish_stage pins 3_pins
