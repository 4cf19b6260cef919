# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS
# Test mode is high in scan test, so the reset pins reach their domains around the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high while the chains shift, which selects the scan data pins and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset inactive while the chains shift. The resets are synchronous, so the shift
# itself never samples them.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the AHB reset inactive while the chains shift, as it does the core reset.
set_case_analysis 1 [get_ports hresetn]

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
# Port delays count from the mean clock arrival at the registers, once the tree is built. The tester
# leaves 40% of the shift period outside the block on every port that it times.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# SCAN
# Bits 0 to 26 carry the partition and top chains of clk, and bit 27 the top chain of hclk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus -max 4000 [get_ports {scan_in[27]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[27]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[27]}]

# WEST AND EAST PORTS
set core_inputs [get_ports {
  db_valid db_queue* db_pi*
  rdreq_ready
  cpl_valid cpl_tag* cpl_beat* cpl_data*
  cons_valid cons_queue*
}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {
  db_ready
  rdreq_valid rdreq_addr* rdreq_tag*
  cpl_credit
  cons_ready
  desc_*
}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]
set_input_delay {*}$bus -max 4000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_output_delay {*}$bus -max 4000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# CLOCK CROSSINGS
# No chain crosses between the clocks, and the tester runs them apart. The functional crossing paths
# keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The functional crossing paths from clk to hclk keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
