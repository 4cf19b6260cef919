# WIRE ESTIMATES
# Signal wires are priced on the layers where most of them will run and the clock on its trunk layer, in
# place of the platform's averages, which price a clock wire at 51 ohm/um against 19 on M5.
source $::env(PLATFORM)/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
