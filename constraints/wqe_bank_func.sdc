# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan enable is low in functional operation, so the scan muxes select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models come with a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# PORT DRIVE AND LOAD
# Timing views are written with TIMING_VIEWS set, since a port driver would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PARTITION PORTS
# Outputs leave flops and keep 200 ps inside for the flop and its buffers to the pin. Inputs keep 600 ps, since
# the lookup set reaches the tag SRAM addresses in the cycle it arrives. The top keeps the other 200 ps for at
# most 200 um of wire between a partition and its neighbor.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set partition_inputs [get_ports {
  rst_n bank_id*
  lkup_*
  beat_cancel
  evict_*
  fill_valid fill_set* fill_way* fill_data*
  resv_valid resv_queue* resv_index* resv_set* resv_count* resv_evict
  scan_in*
}]
set_input_delay {*}$core -max 400 $partition_inputs
set_input_delay {*}$core -min 0 $partition_inputs

set partition_outputs [get_ports {
  lres_*
  beat_valid beat_data*
  fill_ready
  resv_done resv_grant resv_ways* resv_victim resv_victim_queue*
  cfg_evt_*
  scan_out*
}]
set_output_delay {*}$core -max 800 $partition_outputs
set_output_delay {*}$core -min 0 $partition_outputs
