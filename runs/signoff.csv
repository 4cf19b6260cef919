name,figure,value
wqe_bank,bench_consume_latency_max,7
wqe_bank,bench_credit_starved_cycles,746
wqe_bank,bench_cycles,61685
wqe_bank,bench_fetch_bytes_per_cycle,13.099
wqe_bank,bench_hit_lines_per_cycle,1
wqe_bank,bench_host_reads_outstanding_max,32
wqe_bank,bench_interleaved_lines_per_cycle,0.639
wqe_bank,bench_one_line_bytes_per_cycle,6.144
wqe_bank,bench_rotate_doorbell_wait_max,1
wqe_bank,bench_rotate_lines_per_cycle,0.209
wqe_bank,bench_rotate_ptr_displaced,75
wqe_bank,bench_trackers_busy_max,32
wqe_bank,cell_area_um2,2500.13
wqe_bank,core_area_um2,15962.9
wqe_bank,die_area_um2,16254.5
wqe_bank,excepted_endpoints,0
wqe_bank,exceptions,2
wqe_bank,hold_slack_ns,0.01018
wqe_bank,period_ns,1
wqe_bank,power_mw,67.9789
wqe_bank,setup_slack_ns,0.015881
wqe_bank,synth_cells,13724
wqe_bank,timed_endpoints,17044
wqe_bank,wire_length_um,132153
wqe_cache,bench_consume_latency_max,7
wqe_cache,bench_credit_starved_cycles,746
wqe_cache,bench_cycles,61685
wqe_cache,bench_fetch_bytes_per_cycle,13.099
wqe_cache,bench_hit_lines_per_cycle,1
wqe_cache,bench_host_reads_outstanding_max,32
wqe_cache,bench_interleaved_lines_per_cycle,0.639
wqe_cache,bench_one_line_bytes_per_cycle,6.144
wqe_cache,bench_rotate_doorbell_wait_max,1
wqe_cache,bench_rotate_lines_per_cycle,0.209
wqe_cache,bench_rotate_ptr_displaced,75
wqe_cache,bench_trackers_busy_max,32
wqe_cache,cell_area_um2,4948.76
wqe_cache,core_area_um2,115380
wqe_cache,die_area_um2,118359
wqe_cache,excepted_endpoints,352
wqe_cache,exceptions,18
wqe_cache,hold_slack_ns,0.007351
wqe_cache,max_delays_ns,11
wqe_cache,period_ns,1
wqe_cache,power_mw,338.402
wqe_cache,setup_slack_ns,0.017485
wqe_cache,synth_cells,12009
wqe_cache,timed_endpoints,25294
wqe_cache,wire_length_um,1.14279e+06
wqe_cache_rev_a1,bench_consume_latency_max,7
wqe_cache_rev_a1,bench_credit_starved_cycles,746
wqe_cache_rev_a1,bench_cycles,61685
wqe_cache_rev_a1,bench_fetch_bytes_per_cycle,13.099
wqe_cache_rev_a1,bench_hit_lines_per_cycle,1
wqe_cache_rev_a1,bench_host_reads_outstanding_max,32
wqe_cache_rev_a1,bench_interleaved_lines_per_cycle,0.639
wqe_cache_rev_a1,bench_one_line_bytes_per_cycle,6.144
wqe_cache_rev_a1,bench_rotate_doorbell_wait_max,1
wqe_cache_rev_a1,bench_rotate_lines_per_cycle,0.209
wqe_cache_rev_a1,bench_rotate_ptr_displaced,75
wqe_cache_rev_a1,bench_trackers_busy_max,32
wqe_cache_rev_a1,cell_area_um2,4960.41
wqe_cache_rev_a1,core_area_um2,115380
wqe_cache_rev_a1,die_area_um2,118359
wqe_cache_rev_a1,excepted_endpoints,352
wqe_cache_rev_a1,exceptions,18
wqe_cache_rev_a1,hold_slack_ns,0.007408
wqe_cache_rev_a1,max_delays_ns,11
wqe_cache_rev_a1,pause_cells_added_moved,129
wqe_cache_rev_a1,period_ns,1
wqe_cache_rev_a1,power_mw,338.425
wqe_cache_rev_a1,setup_slack_ns,0.011535
wqe_cache_rev_a1,synth_cells,12041
wqe_cache_rev_a1,timed_endpoints,25302
wqe_cache_rev_a1,wire_length_um,1.14953e+06
wqe_cache_rev_b,bench_consume_latency_max,7
wqe_cache_rev_b,bench_credit_starved_cycles,746
wqe_cache_rev_b,bench_cycles,61685
wqe_cache_rev_b,bench_fetch_bytes_per_cycle,13.099
wqe_cache_rev_b,bench_hit_lines_per_cycle,1
wqe_cache_rev_b,bench_host_reads_outstanding_max,32
wqe_cache_rev_b,bench_interleaved_lines_per_cycle,0.639
wqe_cache_rev_b,bench_one_line_bytes_per_cycle,6.144
wqe_cache_rev_b,bench_rotate_doorbell_wait_max,1
wqe_cache_rev_b,bench_rotate_lines_per_cycle,0.209
wqe_cache_rev_b,bench_rotate_ptr_displaced,75
wqe_cache_rev_b,bench_trackers_busy_max,32
wqe_cache_rev_b,cell_area_um2,4943.58
wqe_cache_rev_b,core_area_um2,115380
wqe_cache_rev_b,die_area_um2,118359
wqe_cache_rev_b,eco_cells_added_moved,403
wqe_cache_rev_b,excepted_endpoints,352
wqe_cache_rev_b,exceptions,18
wqe_cache_rev_b,hold_slack_ns,0.005334
wqe_cache_rev_b,max_delays_ns,11
wqe_cache_rev_b,period_ns,1
wqe_cache_rev_b,power_mw,338.414
wqe_cache_rev_b,setup_slack_ns,0.006551
wqe_cache_rev_b,synth_cells,12009
wqe_cache_rev_b,timed_endpoints,25294
wqe_cache_rev_b,wire_length_um,1.14192e+06
wqe_cache_rev_b1,bench_consume_latency_max,7
wqe_cache_rev_b1,bench_credit_starved_cycles,746
wqe_cache_rev_b1,bench_cycles,61685
wqe_cache_rev_b1,bench_fetch_bytes_per_cycle,13.099
wqe_cache_rev_b1,bench_hit_lines_per_cycle,1
wqe_cache_rev_b1,bench_host_reads_outstanding_max,32
wqe_cache_rev_b1,bench_interleaved_lines_per_cycle,0.639
wqe_cache_rev_b1,bench_one_line_bytes_per_cycle,6.144
wqe_cache_rev_b1,bench_rotate_doorbell_wait_max,1
wqe_cache_rev_b1,bench_rotate_lines_per_cycle,0.209
wqe_cache_rev_b1,bench_rotate_ptr_displaced,75
wqe_cache_rev_b1,bench_trackers_busy_max,32
wqe_cache_rev_b1,cell_area_um2,4959.61
wqe_cache_rev_b1,core_area_um2,115380
wqe_cache_rev_b1,die_area_um2,118359
wqe_cache_rev_b1,eco_cells_added_moved,172
wqe_cache_rev_b1,excepted_endpoints,352
wqe_cache_rev_b1,exceptions,18
wqe_cache_rev_b1,hold_slack_ns,0.005348
wqe_cache_rev_b1,max_delays_ns,11
wqe_cache_rev_b1,pause_cells_added_moved,172
wqe_cache_rev_b1,period_ns,1
wqe_cache_rev_b1,power_mw,338.449
wqe_cache_rev_b1,setup_slack_ns,0.006072
wqe_cache_rev_b1,synth_cells,12041
wqe_cache_rev_b1,timed_endpoints,25302
wqe_cache_rev_b1,wire_length_um,1.14931e+06
wqe_fetch,bench_consume_latency_max,7
wqe_fetch,bench_credit_starved_cycles,746
wqe_fetch,bench_cycles,61685
wqe_fetch,bench_fetch_bytes_per_cycle,13.099
wqe_fetch,bench_hit_lines_per_cycle,1
wqe_fetch,bench_host_reads_outstanding_max,32
wqe_fetch,bench_interleaved_lines_per_cycle,0.639
wqe_fetch,bench_one_line_bytes_per_cycle,6.144
wqe_fetch,bench_rotate_doorbell_wait_max,1
wqe_fetch,bench_rotate_lines_per_cycle,0.209
wqe_fetch,bench_rotate_ptr_displaced,75
wqe_fetch,bench_trackers_busy_max,32
wqe_fetch,cell_area_um2,7574.32
wqe_fetch,core_area_um2,24697.4
wqe_fetch,die_area_um2,25541.6
wqe_fetch,excepted_endpoints,0
wqe_fetch,exceptions,2
wqe_fetch,hold_slack_ns,0.009842
wqe_fetch,period_ns,1
wqe_fetch,power_mw,56.9647
wqe_fetch,setup_slack_ns,0.011462
wqe_fetch,synth_cells,47116
wqe_fetch,timed_endpoints,33480
wqe_fetch,wire_length_um,597663
