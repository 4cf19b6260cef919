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
wqe_bank,cell_area_um2,2456.99
wqe_bank,core_area_um2,15924
wqe_bank,die_area_um2,16215.3
wqe_bank,excepted_endpoints,0
wqe_bank,exceptions,2
wqe_bank,hold_slack_ns,0.005417
wqe_bank,period_ns,1
wqe_bank,power_mw,67.9146
wqe_bank,setup_slack_ns,0.020051
wqe_bank,synth_cells,13540
wqe_bank,timed_endpoints,16880
wqe_bank,wire_length_um,137470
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
wqe_cache,cell_area_um2,5171.32
wqe_cache,core_area_um2,115052
wqe_cache,die_area_um2,118027
wqe_cache,excepted_endpoints,352
wqe_cache,exceptions,18
wqe_cache,hold_slack_ns,0.010581
wqe_cache,max_delays_ns,11
wqe_cache,period_ns,1
wqe_cache,power_mw,338.861
wqe_cache,setup_slack_ns,0.012776
wqe_cache,synth_cells,12013
wqe_cache,timed_endpoints,25286
wqe_cache,wire_length_um,1.17521e+06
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
wqe_cache_rev_a1,cell_area_um2,5181.4
wqe_cache_rev_a1,core_area_um2,115052
wqe_cache_rev_a1,die_area_um2,118027
wqe_cache_rev_a1,excepted_endpoints,352
wqe_cache_rev_a1,exceptions,18
wqe_cache_rev_a1,hold_slack_ns,0.01058
wqe_cache_rev_a1,max_delays_ns,11
wqe_cache_rev_a1,pause_cells_added_moved,122
wqe_cache_rev_a1,period_ns,1
wqe_cache_rev_a1,power_mw,338.882
wqe_cache_rev_a1,setup_slack_ns,0.010862
wqe_cache_rev_a1,synth_cells,12079
wqe_cache_rev_a1,timed_endpoints,25294
wqe_cache_rev_a1,wire_length_um,1.17953e+06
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
wqe_cache_rev_b,cell_area_um2,5155.75
wqe_cache_rev_b,core_area_um2,115052
wqe_cache_rev_b,die_area_um2,118027
wqe_cache_rev_b,eco_cells_added_moved,411
wqe_cache_rev_b,excepted_endpoints,352
wqe_cache_rev_b,exceptions,18
wqe_cache_rev_b,hold_slack_ns,0.00409
wqe_cache_rev_b,max_delays_ns,11
wqe_cache_rev_b,period_ns,1
wqe_cache_rev_b,power_mw,338.864
wqe_cache_rev_b,setup_slack_ns,0.004361
wqe_cache_rev_b,synth_cells,12013
wqe_cache_rev_b,timed_endpoints,25286
wqe_cache_rev_b,wire_length_um,1.16891e+06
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
wqe_cache_rev_b1,cell_area_um2,5165.84
wqe_cache_rev_b1,core_area_um2,115052
wqe_cache_rev_b1,die_area_um2,118027
wqe_cache_rev_b1,eco_cells_added_moved,122
wqe_cache_rev_b1,excepted_endpoints,352
wqe_cache_rev_b1,exceptions,18
wqe_cache_rev_b1,hold_slack_ns,0.003086
wqe_cache_rev_b1,max_delays_ns,11
wqe_cache_rev_b1,pause_cells_added_moved,122
wqe_cache_rev_b1,period_ns,1
wqe_cache_rev_b1,power_mw,338.881
wqe_cache_rev_b1,setup_slack_ns,0.00959
wqe_cache_rev_b1,synth_cells,12079
wqe_cache_rev_b1,timed_endpoints,25294
wqe_cache_rev_b1,wire_length_um,1.17343e+06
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
wqe_fetch,cell_area_um2,7627.02
wqe_fetch,core_area_um2,24697.4
wqe_fetch,die_area_um2,25541.6
wqe_fetch,excepted_endpoints,0
wqe_fetch,exceptions,2
wqe_fetch,hold_slack_ns,0.010774
wqe_fetch,period_ns,1
wqe_fetch,power_mw,57.3077
wqe_fetch,setup_slack_ns,0.009058
wqe_fetch,synth_cells,47380
wqe_fetch,timed_endpoints,33474
wqe_fetch,wire_length_um,587665
