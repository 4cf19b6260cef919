# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# NEIGHBOR CLOCKS
# The registers of the DMA engine, the packet engine and the bus master are clocked at the block's mean
# register arrival, which the chip top's tree balances them to. The block's arcs count from its clock
# pins, so these virtual clocks carry that arrival as latency, and each budget then counts from it as in
# the block's own constraints. The latency takes the 5% OCV of a real tree, early and late.
create_clock -name clk_neighbor -period 1000
set_clock_latency -source -early [expr {0.95 * [dict get $::block_clock_arrival clk]}] [get_clocks clk_neighbor]
set_clock_latency -source -late [expr {1.05 * [dict get $::block_clock_arrival clk]}] [get_clocks clk_neighbor]
set_clock_uncertainty -setup 30 [get_clocks clk_neighbor]
set_clock_uncertainty -hold 8 [get_clocks clk_neighbor]

create_clock -name hclk_neighbor -period 2500
set_clock_latency -source -early [expr {0.95 * [dict get $::block_clock_arrival hclk]}] [get_clocks hclk_neighbor]
set_clock_latency -source -late [expr {1.05 * [dict get $::block_clock_arrival hclk]}] [get_clocks hclk_neighbor]
set_clock_uncertainty -setup 75 [get_clocks hclk_neighbor]
set_clock_uncertainty -hold 8 [get_clocks hclk_neighbor]

# TEST CONTROLS
# Test mode is low in functional operation, so both reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation, so the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
# The block's view holds its arcs without these derates, so they apply to the block's cell as to any other.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# DOORBELL
set_input_delay -clock clk_neighbor -max 400 [get_ports {db_valid db_queue* db_pi*}]
set_input_delay -clock clk_neighbor -min 0 [get_ports {db_valid db_queue* db_pi*}]
set_output_delay -clock clk_neighbor -max 400 [get_ports db_ready]
set_output_delay -clock clk_neighbor -min 0 [get_ports db_ready]

# HOST READ REQUEST
set_output_delay -clock clk_neighbor -max 400 [get_ports {rdreq_valid rdreq_addr* rdreq_tag*}]
set_output_delay -clock clk_neighbor -min 0 [get_ports {rdreq_valid rdreq_addr* rdreq_tag*}]
set_input_delay -clock clk_neighbor -max 400 [get_ports rdreq_ready]
set_input_delay -clock clk_neighbor -min 0 [get_ports rdreq_ready]

# COMPLETION
set_input_delay -clock clk_neighbor -max 450 [get_ports {cpl_valid cpl_tag* cpl_beat* cpl_data*}]
set_input_delay -clock clk_neighbor -min 0 [get_ports {cpl_valid cpl_tag* cpl_beat* cpl_data*}]
set_output_delay -clock clk_neighbor -max 450 [get_ports cpl_credit]
set_output_delay -clock clk_neighbor -min 0 [get_ports cpl_credit]

# CONSUME REQUEST
set_input_delay -clock clk_neighbor -max 400 [get_ports {cons_valid cons_queue*}]
set_input_delay -clock clk_neighbor -min 0 [get_ports {cons_valid cons_queue*}]
set_output_delay -clock clk_neighbor -max 400 [get_ports cons_ready]
set_output_delay -clock clk_neighbor -min 0 [get_ports cons_ready]

# DESCRIPTOR
set_output_delay -clock clk_neighbor -max 450 [get_ports desc_*]
set_output_delay -clock clk_neighbor -min 0 [get_ports desc_*]

# AHB-LITE
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]
set_input_delay -clock hclk_neighbor -max 1000 $ahb_inputs
set_input_delay -clock hclk_neighbor -min 0 $ahb_inputs
set_output_delay -clock hclk_neighbor -max 1000 [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_output_delay -clock hclk_neighbor -min 0 [get_ports {ahb_readyout ahb_rdata* ahb_resp}]

# SCAN
# Scan data is not used in functional operation and keeps the block's shift budget of 40% of its clock.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay -clock clk_neighbor -max 400 [get_ports $core_scan_in]
set_input_delay -clock clk_neighbor -min 0 [get_ports $core_scan_in]
set_output_delay -clock clk_neighbor -max 400 [get_ports $core_scan_out]
set_output_delay -clock clk_neighbor -min 0 [get_ports $core_scan_out]
set_input_delay -clock hclk_neighbor -max 1000 [get_ports {scan_in[27]}]
set_input_delay -clock hclk_neighbor -min 0 [get_ports {scan_in[27]}]
set_output_delay -clock hclk_neighbor -max 1000 [get_ports {scan_out[27]}]
set_output_delay -clock hclk_neighbor -min 0 [get_ports {scan_out[27]}]

# RESETS
# The core reset pin feeds only its synchronizer's first stage. Bound the pin to that stage within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The core reset pin is asynchronous to every clock, so a hold check against clk has no meaning.
set_false_path -hold -from [get_ports rst_n]
# The AHB reset pin feeds only its synchronizer's first stage. Bound the pin to that stage within 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn]
# The AHB reset pin is asynchronous to every clock, so a hold check against hclk has no meaning.
set_false_path -hold -from [get_ports hresetn]
