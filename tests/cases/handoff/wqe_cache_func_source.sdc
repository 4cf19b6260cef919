create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports rdreq_ready]
set_input_delay {*}$core -min 0 [get_ports rdreq_ready]
