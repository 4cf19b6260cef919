name,figure,value
wqe_bank,bench_consume_latency_max,7
wqe_bank,bench_credit_starved_cycles,726
wqe_bank,bench_cycles,32144
wqe_bank,bench_fetch_bytes_per_cycle,13.013
wqe_bank,bench_hit_lines_per_cycle,1
wqe_bank,bench_host_reads_outstanding_max,32
wqe_bank,bench_interleaved_lines_per_cycle,0.7
wqe_bank,bench_one_line_bytes_per_cycle,6.093
wqe_bank,bench_rotate_doorbell_wait_max,1
wqe_bank,bench_rotate_lines_per_cycle,0.205
wqe_bank,bench_rotate_ptr_displaced,73
wqe_bank,bench_trackers_busy_max,32
wqe_bank,cell_area_um2,2407.9
wqe_bank,core_area_um2,15768.2
wqe_bank,die_area_um2,16351.2
wqe_bank,excepted_endpoints,0
wqe_bank,exceptions,2
wqe_bank,hold_slack_ns,0.008499
wqe_bank,period_ns,1
wqe_bank,power_mw,67.4849
wqe_bank,setup_slack_ns,0.043697
wqe_bank,synth_cells,13161
wqe_bank,timed_endpoints,16360
wqe_bank,wire_length_um,136456
wqe_cache,bench_consume_latency_max,7
wqe_cache,bench_credit_starved_cycles,726
wqe_cache,bench_cycles,32144
wqe_cache,bench_fetch_bytes_per_cycle,13.013
wqe_cache,bench_hit_lines_per_cycle,1
wqe_cache,bench_host_reads_outstanding_max,32
wqe_cache,bench_interleaved_lines_per_cycle,0.7
wqe_cache,bench_one_line_bytes_per_cycle,6.093
wqe_cache,bench_rotate_doorbell_wait_max,1
wqe_cache,bench_rotate_lines_per_cycle,0.205
wqe_cache,bench_rotate_ptr_displaced,73
wqe_cache,bench_trackers_busy_max,32
wqe_cache,cell_area_um2,5289.14
wqe_cache,core_area_um2,115380
wqe_cache,die_area_um2,118359
wqe_cache,excepted_endpoints,352
wqe_cache,exceptions,18
wqe_cache,hold_slack_ns,0.016424
wqe_cache,max_delays_ns,11
wqe_cache,period_ns,1
wqe_cache,power_mw,333.619
wqe_cache,setup_slack_ns,0.024103
wqe_cache,synth_cells,11985
wqe_cache,timed_endpoints,25278
wqe_cache,wire_length_um,1.16597e+06
wqe_cache_rev_a1,bench_consume_latency_max,7
wqe_cache_rev_a1,bench_credit_starved_cycles,726
wqe_cache_rev_a1,bench_cycles,32144
wqe_cache_rev_a1,bench_fetch_bytes_per_cycle,13.013
wqe_cache_rev_a1,bench_hit_lines_per_cycle,1
wqe_cache_rev_a1,bench_host_reads_outstanding_max,32
wqe_cache_rev_a1,bench_interleaved_lines_per_cycle,0.7
wqe_cache_rev_a1,bench_one_line_bytes_per_cycle,6.093
wqe_cache_rev_a1,bench_rotate_doorbell_wait_max,1
wqe_cache_rev_a1,bench_rotate_lines_per_cycle,0.205
wqe_cache_rev_a1,bench_rotate_ptr_displaced,73
wqe_cache_rev_a1,bench_trackers_busy_max,32
wqe_cache_rev_a1,cell_area_um2,5298.47
wqe_cache_rev_a1,core_area_um2,115380
wqe_cache_rev_a1,die_area_um2,118359
wqe_cache_rev_a1,excepted_endpoints,352
wqe_cache_rev_a1,exceptions,18
wqe_cache_rev_a1,hold_slack_ns,0.016402
wqe_cache_rev_a1,max_delays_ns,11
wqe_cache_rev_a1,pause_cells_added_moved,112
wqe_cache_rev_a1,period_ns,1
wqe_cache_rev_a1,power_mw,333.633
wqe_cache_rev_a1,setup_slack_ns,0.022351
wqe_cache_rev_a1,synth_cells,12050
wqe_cache_rev_a1,timed_endpoints,25286
wqe_cache_rev_a1,wire_length_um,1.17104e+06
wqe_cache_rev_b,bench_consume_latency_max,7
wqe_cache_rev_b,bench_credit_starved_cycles,726
wqe_cache_rev_b,bench_cycles,32144
wqe_cache_rev_b,bench_fetch_bytes_per_cycle,13.013
wqe_cache_rev_b,bench_hit_lines_per_cycle,1
wqe_cache_rev_b,bench_host_reads_outstanding_max,32
wqe_cache_rev_b,bench_interleaved_lines_per_cycle,0.7
wqe_cache_rev_b,bench_one_line_bytes_per_cycle,6.093
wqe_cache_rev_b,bench_rotate_doorbell_wait_max,1
wqe_cache_rev_b,bench_rotate_lines_per_cycle,0.205
wqe_cache_rev_b,bench_rotate_ptr_displaced,73
wqe_cache_rev_b,bench_trackers_busy_max,32
wqe_cache_rev_b,cell_area_um2,5284.75
wqe_cache_rev_b,core_area_um2,115380
wqe_cache_rev_b,die_area_um2,118359
wqe_cache_rev_b,eco_cells_added_moved,409
wqe_cache_rev_b,excepted_endpoints,352
wqe_cache_rev_b,exceptions,18
wqe_cache_rev_b,hold_slack_ns,0.013829
wqe_cache_rev_b,max_delays_ns,11
wqe_cache_rev_b,period_ns,1
wqe_cache_rev_b,power_mw,333.615
wqe_cache_rev_b,setup_slack_ns,0.024106
wqe_cache_rev_b,synth_cells,11985
wqe_cache_rev_b,timed_endpoints,25278
wqe_cache_rev_b,wire_length_um,1.16221e+06
wqe_cache_rev_b1,bench_consume_latency_max,7
wqe_cache_rev_b1,bench_credit_starved_cycles,726
wqe_cache_rev_b1,bench_cycles,32144
wqe_cache_rev_b1,bench_fetch_bytes_per_cycle,13.013
wqe_cache_rev_b1,bench_hit_lines_per_cycle,1
wqe_cache_rev_b1,bench_host_reads_outstanding_max,32
wqe_cache_rev_b1,bench_interleaved_lines_per_cycle,0.7
wqe_cache_rev_b1,bench_one_line_bytes_per_cycle,6.093
wqe_cache_rev_b1,bench_rotate_doorbell_wait_max,1
wqe_cache_rev_b1,bench_rotate_lines_per_cycle,0.205
wqe_cache_rev_b1,bench_rotate_ptr_displaced,73
wqe_cache_rev_b1,bench_trackers_busy_max,32
wqe_cache_rev_b1,cell_area_um2,5294.14
wqe_cache_rev_b1,core_area_um2,115380
wqe_cache_rev_b1,die_area_um2,118359
wqe_cache_rev_b1,eco_cells_added_moved,113
wqe_cache_rev_b1,excepted_endpoints,352
wqe_cache_rev_b1,exceptions,18
wqe_cache_rev_b1,hold_slack_ns,0.014544
wqe_cache_rev_b1,max_delays_ns,11
wqe_cache_rev_b1,pause_cells_added_moved,113
wqe_cache_rev_b1,period_ns,1
wqe_cache_rev_b1,power_mw,333.629
wqe_cache_rev_b1,setup_slack_ns,0.018758
wqe_cache_rev_b1,synth_cells,12050
wqe_cache_rev_b1,timed_endpoints,25286
wqe_cache_rev_b1,wire_length_um,1.1674e+06
wqe_fetch,bench_consume_latency_max,7
wqe_fetch,bench_credit_starved_cycles,726
wqe_fetch,bench_cycles,32144
wqe_fetch,bench_fetch_bytes_per_cycle,13.013
wqe_fetch,bench_hit_lines_per_cycle,1
wqe_fetch,bench_host_reads_outstanding_max,32
wqe_fetch,bench_interleaved_lines_per_cycle,0.7
wqe_fetch,bench_one_line_bytes_per_cycle,6.093
wqe_fetch,bench_rotate_doorbell_wait_max,1
wqe_fetch,bench_rotate_lines_per_cycle,0.205
wqe_fetch,bench_rotate_ptr_displaced,73
wqe_fetch,bench_trackers_busy_max,32
wqe_fetch,cell_area_um2,7480.69
wqe_fetch,core_area_um2,24524.6
wqe_fetch,die_area_um2,25364
wqe_fetch,excepted_endpoints,0
wqe_fetch,exceptions,2
wqe_fetch,hold_slack_ns,0.010519
wqe_fetch,period_ns,1
wqe_fetch,power_mw,54.995
wqe_fetch,setup_slack_ns,0.011744
wqe_fetch,synth_cells,46396
wqe_fetch,timed_endpoints,33156
wqe_fetch,wire_length_um,550002
