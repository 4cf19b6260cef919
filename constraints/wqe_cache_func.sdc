# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS
# Test mode is low in functional operation, so both reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation, so the scan muxes select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models inside the partitions come with a typical view only, so their delays take 10% each way
# where the partitions are timed flat with the top.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# PORT DRIVE AND LOAD
# Timing views are written with TIMING_VIEWS set, since a port driver would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLOCK ARRIVAL
# Port delays count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# DOORBELL
set doorbell_inputs [get_ports {db_valid db_queue* db_pi*}]
set_input_delay {*}$core -max 400 $doorbell_inputs
set_input_delay {*}$core -min 0 $doorbell_inputs
set_output_delay {*}$core -max 400 [get_ports db_ready]
set_output_delay {*}$core -min 0 [get_ports db_ready]

# HOST READ REQUEST
set read_outputs [get_ports {rdreq_valid rdreq_addr* rdreq_tag*}]
set_output_delay {*}$core -max 400 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs
set_input_delay {*}$core -max 400 [get_ports rdreq_ready]
set_input_delay {*}$core -min 0 [get_ports rdreq_ready]

# COMPLETION
set completion_inputs [get_ports {cpl_valid cpl_tag* cpl_beat* cpl_data*}]
set_input_delay {*}$core -max 450 $completion_inputs
set_input_delay {*}$core -min 0 $completion_inputs
set_output_delay {*}$core -max 450 [get_ports cpl_credit]
set_output_delay {*}$core -min 0 [get_ports cpl_credit]

# CONSUME REQUEST
set consume_inputs [get_ports {cons_valid cons_queue*}]
set_input_delay {*}$core -max 400 $consume_inputs
set_input_delay {*}$core -min 0 $consume_inputs
set_output_delay {*}$core -max 400 [get_ports cons_ready]
set_output_delay {*}$core -min 0 [get_ports cons_ready]

# DESCRIPTOR
set descriptor_outputs [get_ports desc_*]
set_output_delay {*}$core -max 450 $descriptor_outputs
set_output_delay {*}$core -min 0 $descriptor_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]
set_input_delay {*}$bus -max 1000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_output_delay {*}$bus -max 1000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# SCAN
# Bits 0 to 26 carry the partition and top chains of clk, and bit 27 the top chain of hclk. Scan data is
# not used in functional operation, so it gets the shift budget of 40% of its clock period.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus -max 1000 [get_ports {scan_in[27]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$bus -max 1000 [get_ports {scan_out[27]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[27]}]

# RESETS
# The core reset pin feeds only its two-flop synchronizer. Bound the pin to the first stage within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The core reset pin is asynchronous to every clock, so a hold check against clk has no meaning.
set_false_path -hold -from [get_ports rst_n]
# The AHB reset pin feeds only its two-flop synchronizer. Bound the pin to the first stage within 1 ns, well
# inside one hclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn]
# The AHB reset pin is asynchronous to every clock, so a hold check against hclk has no meaning.
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# AHB requests reach clk through a two-flop synchronizer, with address and data held until the acknowledge
# returns. Bound every hclk to clk path to one core period, so the held data settles before the request is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Acknowledges and read data return to hclk the same way, with the response held until the request drops.
# Bound every clk to hclk path to one core period, which is less than the hclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
